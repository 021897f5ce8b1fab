// Core end of the register ring. A request from the ring node is synchronized, its fields are captured, decoded
// and checked, and the access is performed on the bridge's own registers, the sequencer or one of the lanes. Lane
// accesses that change configuration first wait until the lane has drained. The result is returned with a
// four-phase acknowledge, and after reset a request is taken only once the request has been seen low.
module config_bridge #(
  parameter int ENTRIES = 16
) (
  input  logic               clk,
  input  logic               config_clk,
  input  logic               reset_n,
  input  logic               request,
  input  logic [15:0]        request_address,
  input  logic               request_write,
  input  logic [31:0]        request_write_data,
  output logic               acknowledge,
  output logic [31:0]        response_read_data,
  output logic [7:0]         response_status,
  output logic               config_enable,
  output logic [1:0]         lane_pending,
  output logic [1:0]         lane_cfg_start,
  output logic [1:0]         lane_cfg_write,
  output logic [1:0][11:0]   lane_cfg_address,
  output logic [1:0][31:0]   lane_cfg_write_data,
  input  logic [1:0]         lane_cfg_done,
  input  logic [1:0][31:0]   lane_cfg_read_data,
  output logic [1:0]         lane_arm,
  output logic [1:0]         lane_disarm,
  output logic [1:0]         lane_clear_collision,
  input  logic [1:0]         lane_armed,
  input  logic [1:0]         lane_drained,
  input  logic [1:0]         lane_collision,
  input  logic [1:0][31:0]   lane_beat_count,
  output logic               sequencer_write_control,
  output logic               sequencer_write_run,
  output logic [1:0]         sequencer_write_last_step,
  output logic               sequencer_write_step,
  output logic [2:0]         sequencer_step_index,
  output logic [ENTRIES-1:0] sequencer_write_step_set,
  input  logic               sequencer_running,
  input  logic [1:0]         sequencer_step,
  input  logic [1:0]         sequencer_last_step,
  input  logic [ENTRIES-1:0] sequencer_step_set
);

  localparam logic [7:0] STATUS_DONE = 8'h00;
  localparam logic [7:0] STATUS_REFUSED = 8'h01;
  localparam logic [7:0] STATUS_NO_REGISTER = 8'h03;
  localparam logic [23:0] IDENTIFIER = 24'h415452;

  typedef enum logic [3:0] {
    STATE_WAIT_REQUEST_LOW,
    STATE_IDLE,
    STATE_DECODE,
    STATE_EXECUTE,
    STATE_DRAIN,
    STATE_LANE_START,
    STATE_LANE_WAIT,
    STATE_PULSE,
    STATE_HOLD,
    STATE_ACKNOWLEDGE
  } state_t;

  typedef enum logic [3:0] {
    REGISTER_NONE,
    REGISTER_ID,
    REGISTER_ARM,
    REGISTER_DISARM,
    REGISTER_CONTROL,
    REGISTER_STATUS,
    REGISTER_BEATS_A,
    REGISTER_BEATS_B,
    REGISTER_STEP,
    REGISTER_LANE
  } register_t;

  typedef enum logic [1:0] {
    ACTION_ACCESS,
    ACTION_ARM,
    ACTION_DISARM,
    ACTION_CLEAR
  } action_t;

  logic         request_synced;
  // Binary state encoding kept (fsm_encoding none), so that the netlist's
  // state registers are those of this source and compare with it by name
  (* fsm_encoding = "none" *) state_t    state;
  state_t       state_next;
  (* fsm_encoding = "none" *) action_t   action;
  action_t      action_next;
  logic [1:0]   target;
  logic [1:0]   target_next;
  logic [15:0]  address;
  logic         write;
  logic [31:0]  write_data;
  logic         lane_space;
  logic         lane_index;
  logic         pattern_register;
  logic         lane_register_exists;
  logic         lane_needs_disarmed;
  register_t    register_decoded;
  logic [7:0]   status_decoded;
  (* fsm_encoding = "none" *) register_t selected;
  logic [7:0]   access_status;
  logic         selected_lane;
  logic         needs_drain;
  logic         lane_access_done;
  logic [31:0]  local_read_data;

  sync_cell #(.WIDTH(1)) u_sync_request (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_synced)
  );

  // Request fields, held for the whole access
  always_ff @(posedge config_clk) begin
    if (state == STATE_IDLE && request_synced) begin
      address <= request_address;
      write <= request_write;
      write_data <= request_write_data;
    end
  end

  // Address decode
  assign lane_space = address[15:12] == 4'h1 || address[15:12] == 4'h2;
  assign lane_index = address[13];
  assign pattern_register = address[11];
  assign lane_register_exists = pattern_register ? 32'(address[10:5]) < ENTRIES
                                                 : 32'(address[10:4]) < ENTRIES && address[3:0] <= 4'd4;
  assign lane_needs_disarmed = write | pattern_register;

  always_comb begin
    register_decoded = REGISTER_NONE;
    if (lane_space && lane_register_exists) begin
      register_decoded = REGISTER_LANE;
    end else if (address == 16'h0000) begin
      register_decoded = REGISTER_ID;
    end else if (address == 16'h0001) begin
      register_decoded = REGISTER_ARM;
    end else if (address == 16'h0002) begin
      register_decoded = REGISTER_DISARM;
    end else if (address == 16'h0003) begin
      register_decoded = REGISTER_CONTROL;
    end else if (address == 16'h0004) begin
      register_decoded = REGISTER_STATUS;
    end else if (address == 16'h0005) begin
      register_decoded = REGISTER_BEATS_A;
    end else if (address == 16'h0006) begin
      register_decoded = REGISTER_BEATS_B;
    end else if (address[15:3] == 13'h0002) begin
      register_decoded = REGISTER_STEP;
    end
  end

  // Status of the access
  always_comb begin
    case (register_decoded)
      REGISTER_LANE: begin
        status_decoded = (lane_needs_disarmed && lane_armed[lane_index]) ? STATUS_REFUSED : STATUS_DONE;
      end
      REGISTER_ID, REGISTER_BEATS_A, REGISTER_BEATS_B: begin
        status_decoded = write ? STATUS_NO_REGISTER : STATUS_DONE;
      end
      REGISTER_ARM: begin
        status_decoded = (write && (write_data[1:0] & lane_armed) != 2'b00) ? STATUS_REFUSED : STATUS_DONE;
      end
      REGISTER_DISARM, REGISTER_CONTROL, REGISTER_STATUS: begin
        status_decoded = STATUS_DONE;
      end
      REGISTER_STEP: begin
        status_decoded = (write && sequencer_running) ? STATUS_REFUSED : STATUS_DONE;
      end
      default: begin
        status_decoded = STATUS_NO_REGISTER;
      end
    endcase
  end

  // Decode result
  always_ff @(posedge config_clk) begin
    if (state == STATE_DECODE) begin
      selected <= register_decoded;
      access_status <= status_decoded;
      selected_lane <= lane_index;
      needs_drain <= lane_needs_disarmed;
    end
  end

  // Each lane gets its own copy of the request fields, loaded only for an access in its address space. The fields
  // fan out to every entry register and pattern word of a lane, and one shared copy had to drive both lanes from
  // the middle of the die. Lane fields are used only while that lane's access runs.
  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane_fields
    always_ff @(posedge config_clk) begin
      if (state == STATE_DECODE && lane_index == 1'(lane)) begin
        lane_cfg_write[lane] <= write;
        lane_cfg_address[lane] <= address[11:0];
        lane_cfg_write_data[lane] <= write_data;
      end
    end
  end

  // Read data of the bridge's own registers
  always_comb begin
    local_read_data = '0;
    case (selected)
      REGISTER_ID: begin
        local_read_data = {IDENTIFIER, 8'(ENTRIES)};
      end
      REGISTER_ARM, REGISTER_DISARM: begin
        local_read_data[1:0] = lane_armed;
      end
      REGISTER_CONTROL: begin
        local_read_data[0] = sequencer_running;
        local_read_data[5:4] = sequencer_last_step;
        local_read_data[9:8] = sequencer_step;
      end
      REGISTER_STATUS: begin
        local_read_data[1:0] = lane_collision;
      end
      REGISTER_BEATS_A: begin
        local_read_data = lane_beat_count[0];
      end
      REGISTER_BEATS_B: begin
        local_read_data = lane_beat_count[1];
      end
      REGISTER_STEP: begin
        local_read_data[ENTRIES-1:0] = sequencer_step_set;
      end
      default: begin
        local_read_data = '0;
      end
    endcase
  end

  // Access sequence
  assign lane_access_done = (lane_cfg_done & target) != 2'b00;

  always_comb begin
    state_next = state;
    action_next = action;
    target_next = target;
    case (state)
      STATE_WAIT_REQUEST_LOW: begin
        if (!request_synced) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_IDLE: begin
        if (request_synced) begin
          state_next = STATE_DECODE;
        end
      end
      STATE_DECODE: begin
        state_next = STATE_EXECUTE;
      end
      STATE_EXECUTE: begin
        state_next = STATE_ACKNOWLEDGE;
        if (access_status == STATUS_DONE) begin
          if (selected == REGISTER_LANE) begin
            action_next = ACTION_ACCESS;
            target_next = selected_lane ? 2'b10 : 2'b01;
            if (needs_drain) begin
              state_next = STATE_DRAIN;
            end else begin
              state_next = STATE_LANE_START;
            end
          end else if (write && selected == REGISTER_ARM && write_data[1:0] != 2'b00) begin
            action_next = ACTION_ARM;
            target_next = write_data[1:0];
            state_next = STATE_DRAIN;
          end else if (write && selected == REGISTER_DISARM && write_data[1:0] != 2'b00) begin
            action_next = ACTION_DISARM;
            target_next = write_data[1:0];
            state_next = STATE_PULSE;
          end else if (write && selected == REGISTER_STATUS && write_data[1:0] != 2'b00) begin
            action_next = ACTION_CLEAR;
            target_next = write_data[1:0];
            state_next = STATE_PULSE;
          end
        end
      end
      STATE_DRAIN: begin
        if ((lane_drained | ~target) == 2'b11 && action == ACTION_ACCESS) begin
          state_next = STATE_LANE_START;
        end else if ((lane_drained | ~target) == 2'b11) begin
          state_next = STATE_PULSE;
        end
      end
      STATE_LANE_START: begin
        state_next = STATE_LANE_WAIT;
      end
      STATE_LANE_WAIT: begin
        if (lane_access_done) begin
          state_next = STATE_HOLD;
        end
      end
      STATE_PULSE: begin
        state_next = STATE_HOLD;
      end
      STATE_HOLD: begin
        state_next = STATE_ACKNOWLEDGE;
      end
      default: begin
        if (!request_synced) begin
          state_next = STATE_IDLE;
        end
      end
    endcase
  end

  // The pending flags open the lane clocks until the cycle after the lane has answered
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_WAIT_REQUEST_LOW;
      action <= ACTION_ACCESS;
      target <= 2'b00;
      lane_pending <= 2'b00;
      acknowledge <= 1'b0;
    end else begin
      state <= state_next;
      action <= action_next;
      target <= target_next;
      acknowledge <= state_next == STATE_ACKNOWLEDGE;
      if (state == STATE_EXECUTE && state_next != STATE_ACKNOWLEDGE) begin
        lane_pending <= target_next;
      end else if (state == STATE_HOLD) begin
        lane_pending <= 2'b00;
      end
    end
  end

  // Response
  always_ff @(posedge config_clk) begin
    if (state == STATE_EXECUTE) begin
      response_status <= access_status;
      response_read_data <= (write || access_status != STATUS_DONE) ? 32'd0 : local_read_data;
    end else if (state == STATE_LANE_WAIT && lane_access_done && !write) begin
      response_read_data <= lane_cfg_read_data[target[1]];
    end
  end

  // Every write on the configuration clock falls within the request, which is high for at least one ring cycle
  assign config_enable = request_synced | acknowledge;

  // Lane commands
  assign lane_cfg_start = (state == STATE_LANE_START) ? target : 2'b00;
  assign lane_arm = (state == STATE_PULSE && action == ACTION_ARM) ? target : 2'b00;
  assign lane_disarm = (state == STATE_PULSE && action == ACTION_DISARM) ? target : 2'b00;
  assign lane_clear_collision = (state == STATE_PULSE && action == ACTION_CLEAR) ? target : 2'b00;

  // Sequencer writes
  assign sequencer_write_control = state == STATE_EXECUTE && write && selected == REGISTER_CONTROL;
  assign sequencer_write_run = write_data[0];
  assign sequencer_write_last_step = write_data[5:4];
  assign sequencer_write_step = state == STATE_EXECUTE && write && selected == REGISTER_STEP
                                && access_status == STATUS_DONE;
  assign sequencer_step_index = address[2:0];
  assign sequencer_write_step_set = write_data[ENTRIES-1:0];

endmodule
