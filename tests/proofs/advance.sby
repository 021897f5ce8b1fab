[tasks]
proof
control

[options]
proof:
mode prove
depth 2
--
control:
mode bmc
depth 8
--

[engines]
proof:
smtbmc yices
--
control:
smtbmc yices
--

[script]
plugin -i slang
proof:
read_slang --top advance_miter header_decoder.sv header_decoder_mutant.sv dword_rotator.sv entry_table.sv advance_miter.sv
--
control:
read_slang -G STRENGTHEN=0 --top advance_miter header_decoder.sv header_decoder_mutant.sv dword_rotator.sv entry_table.sv advance_miter.sv
setundef -zero -init
--
prep -top advance_miter

[files]
header_decoder.sv
header_decoder_mutant.sv
dword_rotator.sv
entry_table.sv
advance_miter.sv
