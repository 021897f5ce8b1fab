// Elastic buffer from a tap's rx clock to its lane's core clock, one slot per beat. The write side stores a
// captured beat in four register files and in sideband flops and advances a Gray write pointer, which reaches the
// core through a two-flop synchronizer. The read side reads one slot per core cycle while the FIFO is not empty,
// and the stage-0 register captures the read data and the slot's sideband on the next lane clock edge.
//
// Each side is reset by its own synchronized copy of the same reset pins. The write side sends a registered "in
// reset" flag to the read side, which holds its pointer at 0 while it sees the flag. After its own reset the read
// side waits until it has seen the flag high at a running edge and then low for two edges, and the write side
// ignores the full flag for the few cycles that its flag takes to come back as a read pointer of 0 (specification,
// section Resets).
module beat_fifo (
  input  logic         write_clk,
  input  logic         write_gated_clk,
  input  logic         write_reset_n,
  input  logic         captured_valid,
  input  logic [255:0] captured_data,
  input  logic [7:0]   captured_dw_valid,
  input  logic         captured_start,
  input  logic         captured_end,
  input  logic         read_clk,
  input  logic         lane_clk,
  input  logic         read_reset_n,
  output logic         not_empty,
  output logic         read_in_flight,
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic [7:0]   beat_dw_valid,
  output logic         beat_start,
  output logic         beat_end
);

  localparam int DEPTH = 16;
  localparam int WRITE_WAIT_EDGES = 8;

  logic [4:0]             write_pointer;
  logic [4:0]             write_pointer_next;
  logic [4:0]             write_gray;
  logic [4:0]             write_gray_synced;
  logic                   discarding;
  logic                   write_in_reset;
  logic [3:0]             write_wait_count;
  logic                   write_waiting;
  logic                   write_resetting;
  logic                   write_resetting_before;
  logic                   full;
  logic                   write_beat;
  logic [DEPTH-1:0][9:0]  sideband;
  logic [4:0]             read_pointer;
  logic [4:0]             read_pointer_next;
  logic [4:0]             read_gray;
  logic [4:0]             read_gray_synced;
  logic                   read_waiting;
  logic                   read_wait_ends;
  logic                   write_resetting_synced;
  logic                   write_resetting_synced_before;
  logic                   read_saw_write_reset;
  logic [3:0]             read_slot;
  logic [255:0]           read_data;

  // Write pointer, discard flag and reset wait
  sync_cell #(.WIDTH(5)) u_sync_read_pointer (
    .clk      (write_clk),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  // A copy that asserts an edge late and releases on time gives a reset of one edge, whose flag the read side's
  // synchronizer can miss. The write side then stays in reset for a second edge and, as after any reset, takes no
  // beat at its first running edge, so that it acts as after a copy that also released late. The flag is then high
  // for two cycles and still falls an edge before the first beat is written.
  assign write_in_reset = !write_reset_n | (write_resetting & !write_resetting_before);
  assign write_waiting = write_wait_count != 4'(WRITE_WAIT_EDGES);
  assign full = !write_waiting & (write_gray == {~read_gray_synced[4:3], read_gray_synced[2:0]});
  assign write_beat = !write_in_reset & !write_resetting & captured_valid & !full & (captured_start | !discarding);
  assign write_pointer_next = write_pointer + 5'd1;

  // The read pointer that this side sees can be the read side's from before the hold until this side's flag has
  // reached the read side and the pointer of 0 that it then holds has come back, at most eight rx edges after the
  // first reset edge. The wait of eight edges from the release covers that and only holds off the full flag, which
  // cannot rise in so few beats.
  always_ff @(posedge write_clk) begin
    write_resetting <= write_in_reset;
    write_resetting_before <= write_resetting;
    if (write_in_reset) begin
      write_pointer <= '0;
      write_gray <= '0;
      discarding <= 1'b1;
      write_wait_count <= '0;
    end else begin
      if (write_waiting) begin
        write_wait_count <= write_wait_count + 4'd1;
      end
      if (write_beat) begin
        write_pointer <= write_pointer_next;
        write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      end
      if (captured_valid && !write_resetting) begin
        discarding <= full | (discarding & !captured_start);
      end
    end
  end

  // Sideband slots, written whenever the slot is free because a discarded beat is never read
  always_ff @(posedge write_gated_clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (captured_valid && !full && write_pointer[3:0] == slot[3:0]) begin
        sideband[slot] <= {captured_end, captured_start, captured_dw_valid};
      end
    end
  end

  // Data register files, two dwords each
  for (genvar bank = 0; bank < 4; bank++) begin : gen_regfile
    regfile_64x64_2c u_regfile (
      .write_clk     (write_gated_clk),
      .write_enable  (write_beat),
      .write_address ({2'b00, write_pointer[3:0]}),
      .write_data    (captured_data[64*bank +: 64]),
      .read_clk      (lane_clk),
      .read_enable   (not_empty),
      .read_address  ({2'b00, read_pointer[3:0]}),
      .read_data     (read_data[64*bank +: 64])
    );
  end

  // Read pointer and read in flight
  sync_cell #(.WIDTH(5)) u_sync_write_pointer (
    .clk      (read_clk),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  sync_cell u_sync_write_reset (
    .clk      (read_clk),
    .data_in  (write_resetting),
    .data_out (write_resetting_synced)
  );

  assign read_wait_ends = read_saw_write_reset & !write_resetting_synced_before & !write_resetting_synced;
  assign not_empty = (!read_waiting | read_wait_ends) & !write_resetting_synced & (write_gray_synced != read_gray);
  assign read_pointer_next = read_pointer + 5'd1;

  // The read pointer also holds at 0 while the write side's reset is seen, so that both pointers restart together
  always_ff @(posedge read_clk) begin
    if (!read_reset_n || write_resetting_synced) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (not_empty) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // The write side's flag of the same pulse is still high at the first running edge or comes later, while an older
  // one has fallen by then, so the wait takes only flags seen while running. A fall counts once the flag has been
  // low for two edges, because a write side that ran for one edge between two pulses shows a gap of one.
  always_ff @(posedge read_clk) begin
    write_resetting_synced_before <= write_resetting_synced;
    if (!read_reset_n) begin
      read_in_flight <= 1'b0;
      read_waiting <= 1'b1;
      read_saw_write_reset <= 1'b0;
    end else begin
      read_in_flight <= not_empty;
      if (read_waiting) begin
        read_saw_write_reset <= read_saw_write_reset | write_resetting_synced;
        if (read_wait_ends) begin
          read_waiting <= 1'b0;
        end
      end
    end
  end

  // Slot and register-file read need no reset, because nothing in flight is taken then
  always_ff @(posedge read_clk) begin
    if (not_empty) begin
      read_slot <= read_pointer[3:0];
    end
  end

  // Stage-0 register
  always_ff @(posedge lane_clk) begin
    if (!read_reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= read_in_flight;
    end
  end

  always_ff @(posedge lane_clk) begin
    beat_data <= read_data;
    if (read_in_flight) begin
      {beat_end, beat_start, beat_dw_valid} <= sideband[read_slot];
    end
  end

endmodule
