// Register-ring node. Packets pass byte by byte with one ring cycle of latency, requests with their hop count
// decremented and responses unchanged. A request with hop count 0 is collected and handed to the config bridge
// through a four-phase request and acknowledge, and the node then sends its own 8-byte response. Requests that
// the core cannot serve (unknown operation, core in reset) are answered here.
module ring_node (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        core_reset_n,
  input  logic [8:0]  ring_in,
  output logic [8:0]  ring_out,
  output logic        request,
  output logic [15:0] request_address,
  output logic        request_write,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,
  input  logic [31:0] response_read_data,
  input  logic [7:0]  response_status
);

  localparam logic [3:0] OPERATION_READ = 4'h1;
  localparam logic [3:0] OPERATION_WRITE = 4'h2;
  localparam logic [7:0] STATUS_CORE_RESET = 8'h02;
  localparam logic [7:0] STATUS_NO_REGISTER = 8'h03;

  typedef enum logic [1:0] {
    MODE_DROP,
    MODE_FORWARD,
    MODE_TAKE
  } packet_mode_t;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_COLLECT,
    ACCESS_WAIT_ACKNOWLEDGE_LOW,
    ACCESS_REQUEST,
    ACCESS_RESPOND
  } access_state_t;

  logic          acknowledge_synced;
  logic          frame;
  logic [7:0]    in_byte;
  logic          first_byte;
  logic          packet_open;
  logic [2:0]    byte_index;
  // Binary encoding kept (fsm_encoding none), so that the netlist's registers
  // are those of this source and compare with it by name
  (* fsm_encoding = "none" *) packet_mode_t packet_mode;
  packet_mode_t  first_byte_mode;
  packet_mode_t  current_mode;
  access_state_t state;
  logic          sending;
  logic          send_start;
  logic [2:0]    send_index;
  logic [3:0]    operation;
  logic [15:0]   address;
  logic [31:0]   data;
  logic [7:0]    status;
  logic          operation_supported;
  logic [7:0]    response_byte;
  logic [7:0]    forward_byte;

  sync_cell #(.WIDTH(1)) u_sync_acknowledge (
    .clk      (clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  assign frame = ring_in[8];
  assign in_byte = ring_in[7:0];
  assign first_byte = frame & !packet_open;

  // Response start waits for a forwarded packet to pass
  assign send_start = (state == ACCESS_RESPOND) & !sending & !(packet_open & packet_mode == MODE_FORWARD);

  // Packet mode, decided on byte 0
  always_comb begin
    if (sending || send_start) begin
      first_byte_mode = MODE_DROP;
    end else if (in_byte[3] || in_byte[7:4] != 4'd0) begin
      first_byte_mode = MODE_FORWARD;
    end else if (state != ACCESS_IDLE) begin
      first_byte_mode = MODE_DROP;
    end else begin
      first_byte_mode = MODE_TAKE;
    end
  end

  always_comb begin
    if (first_byte) begin
      current_mode = first_byte_mode;
    end else begin
      current_mode = packet_mode;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      packet_open <= 1'b0;
      byte_index <= 3'd0;
      packet_mode <= MODE_DROP;
    end else if (!frame) begin
      packet_open <= 1'b0;
    end else if (first_byte) begin
      packet_open <= 1'b1;
      byte_index <= 3'd1;
      packet_mode <= first_byte_mode;
    end else begin
      packet_open <= byte_index != 3'd7;
      byte_index <= byte_index + 3'd1;
    end
  end

  // Ring output
  always_comb begin
    case (send_index)
      3'd0:    response_byte = {4'h0, operation | 4'h8};
      3'd1:    response_byte = address[7:0];
      3'd2:    response_byte = address[15:8];
      3'd3:    response_byte = data[7:0];
      3'd4:    response_byte = data[15:8];
      3'd5:    response_byte = data[23:16];
      3'd6:    response_byte = data[31:24];
      default: response_byte = status;
    endcase
  end

  assign forward_byte = (first_byte && !in_byte[3]) ? {in_byte[7:4] - 4'd1, in_byte[3:0]} : in_byte;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ring_out <= '0;
    end else if (sending || send_start) begin
      ring_out <= {1'b1, response_byte};
    end else if (frame && current_mode == MODE_FORWARD) begin
      ring_out <= {1'b1, forward_byte};
    end else begin
      ring_out <= '0;
    end
  end

  // Access handshake and response
  assign operation_supported = operation == OPERATION_READ || operation == OPERATION_WRITE;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= ACCESS_IDLE;
      request <= 1'b0;
      sending <= 1'b0;
      send_index <= 3'd0;
    end else begin
      case (state)
        ACCESS_IDLE: begin
          if (first_byte && first_byte_mode == MODE_TAKE) begin
            state <= ACCESS_COLLECT;
          end
        end
        ACCESS_COLLECT: begin
          if (!frame) begin
            state <= ACCESS_IDLE;
          end else if (byte_index == 3'd7) begin
            if (!operation_supported || !core_reset_n) begin
              state <= ACCESS_RESPOND;
            end else if (!acknowledge_synced) begin
              state <= ACCESS_REQUEST;
              request <= 1'b1;
            end else begin
              state <= ACCESS_WAIT_ACKNOWLEDGE_LOW;
            end
          end
        end
        ACCESS_WAIT_ACKNOWLEDGE_LOW: begin
          if (!core_reset_n) begin
            state <= ACCESS_RESPOND;
          end else if (!acknowledge_synced) begin
            state <= ACCESS_REQUEST;
            request <= 1'b1;
          end
        end
        ACCESS_REQUEST: begin
          if (acknowledge_synced || !core_reset_n) begin
            state <= ACCESS_RESPOND;
            request <= 1'b0;
          end
        end
        default: begin
          if (sending || send_start) begin
            sending <= send_index != 3'd7;
            send_index <= send_index + 3'd1;
            if (send_index == 3'd7) begin
              state <= ACCESS_IDLE;
            end
          end
        end
      endcase
    end
  end

  // Request fields
  always_ff @(posedge clk) begin
    if (state == ACCESS_IDLE && first_byte && first_byte_mode == MODE_TAKE) begin
      operation <= in_byte[3:0];
    end

    if (state == ACCESS_COLLECT && frame) begin
      case (byte_index)
        3'd1:    address[7:0] <= in_byte;
        3'd2:    address[15:8] <= in_byte;
        3'd3:    data[7:0] <= in_byte;
        3'd4:    data[15:8] <= in_byte;
        3'd5:    data[23:16] <= in_byte;
        3'd6:    data[31:24] <= in_byte;
        default: ;
      endcase
    end

    if (state == ACCESS_REQUEST && acknowledge_synced && operation == OPERATION_READ) begin
      data <= response_read_data;
    end
  end

  // Response status, core reset unless the bridge answers
  always_ff @(posedge clk) begin
    if (state == ACCESS_COLLECT && frame && byte_index == 3'd7) begin
      status <= operation_supported ? STATUS_CORE_RESET : STATUS_NO_REGISTER;
    end else if (state == ACCESS_REQUEST && acknowledge_synced) begin
      status <= response_status;
    end
  end

  assign request_address = address;
  assign request_write = operation == OPERATION_WRITE;
  assign request_write_data = data;

endmodule
