// Address-range data-pattern trigger on both directions of one PCIe 5.0 x8 link
module blanding_atr #(
  parameter int ENTRIES = 12,
  localparam int SCAN_CHAINS = 25
) (
  input  logic                   core_clk,
  input  logic                   rxa_clk,
  input  logic                   rxb_clk,
  input  logic                   ring_clk,
  input  logic                   core_rst_n,
  input  logic                   rxa_rst_n,
  input  logic                   rxb_rst_n,
  input  logic                   ring_rst_n,
  input  logic [255:0]           tapa_data,
  input  logic [7:0]             tapa_dw_valid,
  input  logic                   tapa_start,
  input  logic                   tapa_end,
  input  logic                   tapa_valid,
  input  logic [255:0]           tapb_data,
  input  logic [7:0]             tapb_dw_valid,
  input  logic                   tapb_start,
  input  logic                   tapb_end,
  input  logic                   tapb_valid,
  output logic                   trig_valid,
  output logic                   trig_dir,
  output logic [4:0]             trig_entry,
  output logic [1:0]             trig_step,
  input  logic [8:0]             ring_in,
  output logic [8:0]             ring_out,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic                rxa_link_reset_n;
  logic                rxa_core_reset_n;
  logic                rxa_reset_n;
  logic                rxb_link_reset_n;
  logic                rxb_core_reset_n;
  logic                rxb_reset_n;
  logic                core_reset_n;
  logic                core_link_a_reset_n;
  logic                core_link_b_reset_n;
  logic                ring_reset_n;
  logic                ring_core_reset_n;

  logic                tap_a_clk;
  logic                tap_b_clk;
  logic                fifo_a_write_clk;
  logic                fifo_b_write_clk;
  logic                lane_a_clk;
  logic                lane_b_clk;
  logic                config_clk;

  logic                captured_a_valid;
  logic [255:0]        captured_a_data;
  logic [7:0]          captured_a_dw_valid;
  logic                captured_a_start;
  logic                captured_a_end;
  logic                captured_b_valid;
  logic [255:0]        captured_b_data;
  logic [7:0]          captured_b_dw_valid;
  logic                captured_b_start;
  logic                captured_b_end;

  logic                fifo_a_not_empty;
  logic                fifo_a_read_in_flight;
  logic                fifo_b_not_empty;
  logic                fifo_b_read_in_flight;
  logic                beat_a_valid;
  logic [255:0]        beat_a_data;
  logic [7:0]          beat_a_dw_valid;
  logic                beat_a_start;
  logic                beat_a_end;
  logic                beat_b_valid;
  logic [255:0]        beat_b_data;
  logic [7:0]          beat_b_dw_valid;
  logic                beat_b_start;
  logic                beat_b_end;

  logic [1:0]          lane_pending;
  logic [1:0]          lane_cfg_start;
  logic [1:0]          lane_cfg_write;
  logic [1:0][11:0]    lane_cfg_address;
  logic [1:0][31:0]    lane_cfg_write_data;
  logic [1:0]          lane_cfg_done;
  logic [1:0][31:0]    lane_cfg_read_data;
  logic [1:0]          lane_arm;
  logic [1:0]          lane_disarm;
  logic [1:0]          lane_clear_collision;
  logic [1:0]          lane_armed;
  logic [1:0]          lane_drained;
  logic [1:0]          lane_busy;
  logic [1:0]          lane_collision;
  logic [1:0][31:0]    lane_beat_count;
  logic [ENTRIES-1:0]  fire_a;
  logic [ENTRIES-1:0]  fire_b;

  logic                ring_request;
  logic [15:0]         ring_request_address;
  logic                ring_request_write;
  logic [31:0]         ring_request_write_data;
  logic                ring_acknowledge;
  logic [31:0]         ring_response_read_data;
  logic [7:0]          ring_response_status;
  logic                config_enable;

  logic                sequencer_write_control;
  logic                sequencer_write_run;
  logic [1:0]          sequencer_write_last_step;
  logic                sequencer_write_step;
  logic [2:0]          sequencer_step_index;
  logic [ENTRIES-1:0]  sequencer_write_step_set;
  logic                sequencer_running;
  logic [1:0]          sequencer_step;
  logic [1:0]          sequencer_last_step;
  logic [ENTRIES-1:0]  sequencer_step_set;

  // Reset synchronizers, one for each domain that a reset acts on
  reset_sync u_reset_rxa_from_rxa (
    .clk         (rxa_clk),
    .reset_in_n  (rxa_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (rxa_link_reset_n)
  );

  reset_sync u_reset_rxa_from_core (
    .clk         (rxa_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (rxa_core_reset_n)
  );

  reset_sync u_reset_rxb_from_rxb (
    .clk         (rxb_clk),
    .reset_in_n  (rxb_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (rxb_link_reset_n)
  );

  reset_sync u_reset_rxb_from_core (
    .clk         (rxb_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (rxb_core_reset_n)
  );

  reset_sync u_reset_core_from_core (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  reset_sync u_reset_core_from_rxa (
    .clk         (core_clk),
    .reset_in_n  (rxa_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_link_a_reset_n)
  );

  reset_sync u_reset_core_from_rxb (
    .clk         (core_clk),
    .reset_in_n  (rxb_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_link_b_reset_n)
  );

  reset_sync u_reset_ring_from_ring (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (ring_reset_n)
  );

  reset_sync u_reset_ring_from_core (
    .clk         (ring_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (ring_core_reset_n)
  );

  // The FIFO write side also holds flushed while the core is in reset
  assign rxa_reset_n = rxa_link_reset_n & rxa_core_reset_n;
  assign rxb_reset_n = rxb_link_reset_n & rxb_core_reset_n;

  // Clock gates, each forced on while its domain is in reset
  clock_gate u_gate_tap_a (
    .clk         (rxa_clk),
    .enable      (tapa_valid | !rxa_reset_n),
    .test_enable (scan_en),
    .gated_clk   (tap_a_clk)
  );

  clock_gate u_gate_fifo_a_write (
    .clk         (rxa_clk),
    .enable      (captured_a_valid | !rxa_reset_n),
    .test_enable (scan_en),
    .gated_clk   (fifo_a_write_clk)
  );

  clock_gate u_gate_tap_b (
    .clk         (rxb_clk),
    .enable      (tapb_valid | !rxb_reset_n),
    .test_enable (scan_en),
    .gated_clk   (tap_b_clk)
  );

  clock_gate u_gate_fifo_b_write (
    .clk         (rxb_clk),
    .enable      (captured_b_valid | !rxb_reset_n),
    .test_enable (scan_en),
    .gated_clk   (fifo_b_write_clk)
  );

  clock_gate u_gate_lane_a (
    .clk         (core_clk),
    .enable      (!core_reset_n | !core_link_a_reset_n | fifo_a_not_empty | fifo_a_read_in_flight | beat_a_valid
                  | lane_busy[0] | lane_pending[0]),
    .test_enable (scan_en),
    .gated_clk   (lane_a_clk)
  );

  clock_gate u_gate_lane_b (
    .clk         (core_clk),
    .enable      (!core_reset_n | !core_link_b_reset_n | fifo_b_not_empty | fifo_b_read_in_flight | beat_b_valid
                  | lane_busy[1] | lane_pending[1]),
    .test_enable (scan_en),
    .gated_clk   (lane_b_clk)
  );

  clock_gate u_gate_config (
    .clk         (core_clk),
    .enable      (!core_reset_n | config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // Lane A
  tap_capture u_tap_a (
    .clk               (rxa_clk),
    .gated_clk         (tap_a_clk),
    .reset_n           (rxa_reset_n),
    .tap_data          (tapa_data),
    .tap_dw_valid      (tapa_dw_valid),
    .tap_start         (tapa_start),
    .tap_end           (tapa_end),
    .tap_valid         (tapa_valid),
    .captured_valid    (captured_a_valid),
    .captured_data     (captured_a_data),
    .captured_dw_valid (captured_a_dw_valid),
    .captured_start    (captured_a_start),
    .captured_end      (captured_a_end)
  );

  beat_fifo u_fifo_a (
    .write_clk         (rxa_clk),
    .write_gated_clk   (fifo_a_write_clk),
    .write_reset_n     (rxa_reset_n),
    .captured_valid    (captured_a_valid),
    .captured_data     (captured_a_data),
    .captured_dw_valid (captured_a_dw_valid),
    .captured_start    (captured_a_start),
    .captured_end      (captured_a_end),
    .read_clk          (core_clk),
    .lane_clk          (lane_a_clk),
    .read_reset_n      (core_reset_n & core_link_a_reset_n),
    .not_empty         (fifo_a_not_empty),
    .read_in_flight    (fifo_a_read_in_flight),
    .beat_valid        (beat_a_valid),
    .beat_data         (beat_a_data),
    .beat_dw_valid     (beat_a_dw_valid),
    .beat_start        (beat_a_start),
    .beat_end          (beat_a_end)
  );

  match_lane #(.ENTRIES(ENTRIES)) u_lane_a (
    .clk             (lane_a_clk),
    .core_rst_n      (core_reset_n),
    .link_rst_n      (core_link_a_reset_n),
    .beat_valid      (beat_a_valid),
    .beat_data       (beat_a_data),
    .beat_dw_valid   (beat_a_dw_valid),
    .beat_start      (beat_a_start),
    .beat_end        (beat_a_end),
    .cfg_start       (lane_cfg_start[0]),
    .cfg_write       (lane_cfg_write[0]),
    .cfg_address     (lane_cfg_address[0]),
    .cfg_write_data  (lane_cfg_write_data[0]),
    .cfg_done        (lane_cfg_done[0]),
    .cfg_read_data   (lane_cfg_read_data[0]),
    .arm             (lane_arm[0]),
    .disarm          (lane_disarm[0]),
    .clear_collision (lane_clear_collision[0]),
    .armed           (lane_armed[0]),
    .drained         (lane_drained[0]),
    .busy            (lane_busy[0]),
    .collision       (lane_collision[0]),
    .beat_count      (lane_beat_count[0]),
    .fire            (fire_a)
  );

  // Lane B
  tap_capture u_tap_b (
    .clk               (rxb_clk),
    .gated_clk         (tap_b_clk),
    .reset_n           (rxb_reset_n),
    .tap_data          (tapb_data),
    .tap_dw_valid      (tapb_dw_valid),
    .tap_start         (tapb_start),
    .tap_end           (tapb_end),
    .tap_valid         (tapb_valid),
    .captured_valid    (captured_b_valid),
    .captured_data     (captured_b_data),
    .captured_dw_valid (captured_b_dw_valid),
    .captured_start    (captured_b_start),
    .captured_end      (captured_b_end)
  );

  beat_fifo u_fifo_b (
    .write_clk         (rxb_clk),
    .write_gated_clk   (fifo_b_write_clk),
    .write_reset_n     (rxb_reset_n),
    .captured_valid    (captured_b_valid),
    .captured_data     (captured_b_data),
    .captured_dw_valid (captured_b_dw_valid),
    .captured_start    (captured_b_start),
    .captured_end      (captured_b_end),
    .read_clk          (core_clk),
    .lane_clk          (lane_b_clk),
    .read_reset_n      (core_reset_n & core_link_b_reset_n),
    .not_empty         (fifo_b_not_empty),
    .read_in_flight    (fifo_b_read_in_flight),
    .beat_valid        (beat_b_valid),
    .beat_data         (beat_b_data),
    .beat_dw_valid     (beat_b_dw_valid),
    .beat_start        (beat_b_start),
    .beat_end          (beat_b_end)
  );

  match_lane #(.ENTRIES(ENTRIES)) u_lane_b (
    .clk             (lane_b_clk),
    .core_rst_n      (core_reset_n),
    .link_rst_n      (core_link_b_reset_n),
    .beat_valid      (beat_b_valid),
    .beat_data       (beat_b_data),
    .beat_dw_valid   (beat_b_dw_valid),
    .beat_start      (beat_b_start),
    .beat_end        (beat_b_end),
    .cfg_start       (lane_cfg_start[1]),
    .cfg_write       (lane_cfg_write[1]),
    .cfg_address     (lane_cfg_address[1]),
    .cfg_write_data  (lane_cfg_write_data[1]),
    .cfg_done        (lane_cfg_done[1]),
    .cfg_read_data   (lane_cfg_read_data[1]),
    .arm             (lane_arm[1]),
    .disarm          (lane_disarm[1]),
    .clear_collision (lane_clear_collision[1]),
    .armed           (lane_armed[1]),
    .drained         (lane_drained[1]),
    .busy            (lane_busy[1]),
    .collision       (lane_collision[1]),
    .beat_count      (lane_beat_count[1]),
    .fire            (fire_b)
  );

  // Sequencer and trigger port
  trigger_sequencer #(.ENTRIES(ENTRIES)) u_sequencer (
    .clk             (core_clk),
    .config_clk      (config_clk),
    .reset_n         (core_reset_n),
    .write_control   (sequencer_write_control),
    .write_run       (sequencer_write_run),
    .write_last_step (sequencer_write_last_step),
    .write_step      (sequencer_write_step),
    .step_index      (sequencer_step_index),
    .write_step_set  (sequencer_write_step_set),
    .fire_a          (fire_a),
    .fire_b          (fire_b),
    .running         (sequencer_running),
    .step            (sequencer_step),
    .last_step       (sequencer_last_step),
    .step_set_read   (sequencer_step_set),
    .trig_valid      (trig_valid),
    .trig_dir        (trig_dir),
    .trig_entry      (trig_entry),
    .trig_step       (trig_step)
  );

  // Register ring
  ring_node u_ring (
    .clk                (ring_clk),
    .reset_n            (ring_reset_n),
    .core_reset_n       (ring_core_reset_n),
    .ring_in            (ring_in),
    .ring_out           (ring_out),
    .request            (ring_request),
    .request_address    (ring_request_address),
    .request_write      (ring_request_write),
    .request_write_data (ring_request_write_data),
    .acknowledge        (ring_acknowledge),
    .response_read_data (ring_response_read_data),
    .response_status    (ring_response_status)
  );

  config_bridge #(.ENTRIES(ENTRIES)) u_bridge (
    .clk                       (core_clk),
    .config_clk                (config_clk),
    .reset_n                   (core_reset_n),
    .request                   (ring_request),
    .request_address           (ring_request_address),
    .request_write             (ring_request_write),
    .request_write_data        (ring_request_write_data),
    .acknowledge               (ring_acknowledge),
    .response_read_data        (ring_response_read_data),
    .response_status           (ring_response_status),
    .config_enable             (config_enable),
    .lane_pending              (lane_pending),
    .lane_cfg_start            (lane_cfg_start),
    .lane_cfg_write            (lane_cfg_write),
    .lane_cfg_address          (lane_cfg_address),
    .lane_cfg_write_data       (lane_cfg_write_data),
    .lane_cfg_done             (lane_cfg_done),
    .lane_cfg_read_data        (lane_cfg_read_data),
    .lane_arm                  (lane_arm),
    .lane_disarm               (lane_disarm),
    .lane_clear_collision      (lane_clear_collision),
    .lane_armed                (lane_armed),
    .lane_drained              (lane_drained),
    .lane_collision            (lane_collision),
    .lane_beat_count           (lane_beat_count),
    .sequencer_write_control   (sequencer_write_control),
    .sequencer_write_run       (sequencer_write_run),
    .sequencer_write_last_step (sequencer_write_last_step),
    .sequencer_write_step      (sequencer_write_step),
    .sequencer_step_index      (sequencer_step_index),
    .sequencer_write_step_set  (sequencer_write_step_set),
    .sequencer_running         (sequencer_running),
    .sequencer_step            (sequencer_step),
    .sequencer_last_step       (sequencer_last_step),
    .sequencer_step_set        (sequencer_step_set)
  );

  // Scan chains are stitched at scan insertion
  assign scan_out = '0;

endmodule
