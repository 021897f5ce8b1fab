[tasks]
reset
zero
control

[options]
reset:
mode prove
depth 6
--
zero:
mode prove
depth 6
--
control:
mode bmc
depth 24
--
multiclock on

[engines]
reset:
smtbmc yices
--
zero:
smtbmc yices
--
control:
smtbmc yices
--

[script]
plugin -i slang
reset:
read_slang --top first_pending_miter ICGx2_ASAP7_75t_R.v clock_gate.sv sync_cell.sv regfile_read_port.sv regfile_64x64_2c.sv beat_fifo.sv header_decoder.sv header_decoder_mutant.sv first_pending_miter.sv
--
zero:
read_slang -G ZERO_START=1 --top first_pending_miter ICGx2_ASAP7_75t_R.v clock_gate.sv sync_cell.sv regfile_read_port.sv regfile_64x64_2c.sv beat_fifo.sv header_decoder.sv header_decoder_mutant.sv first_pending_miter.sv
--
control:
read_slang -G ZERO_START=1 -G STRENGTHEN=0 --top first_pending_miter ICGx2_ASAP7_75t_R.v clock_gate.sv sync_cell.sv regfile_read_port.sv regfile_64x64_2c.sv beat_fifo.sv header_decoder.sv header_decoder_mutant.sv first_pending_miter.sv
--
cutpoint w:u_fifo.write_gray w:u_fifo.sideband
setundef -undriven -anyseq
zero:
setundef -zero -init
--
control:
setundef -zero -init
--
prep -top first_pending_miter

[files]
ICGx2_ASAP7_75t_R.v
clock_gate.sv
sync_cell.sv
regfile_read_port.sv
regfile_64x64_2c.sv
beat_fifo.sv
header_decoder.sv
header_decoder_mutant.sv
first_pending_miter.sv
