// Trigger program of up to four ordered steps over the fire vectors of both lanes. Each cycle while running, the
// fires of the current step's entries are checked, at most one step advances and the step that advanced is
// reported one cycle later on the trigger port, naming one firing entry (lane A first, lowest entry first).
// The program registers sit behind the configuration clock gate.
module trigger_sequencer #(
  parameter int ENTRIES = 16
) (
  input  logic               clk,
  input  logic               config_clk,
  input  logic               reset_n,
  input  logic               write_control,
  input  logic               write_run,
  input  logic [1:0]         write_last_step,
  input  logic               write_step,
  input  logic [2:0]         step_index,
  input  logic [ENTRIES-1:0] write_step_set,
  input  logic [ENTRIES-1:0] fire_a,
  input  logic [ENTRIES-1:0] fire_b,
  output logic               running,
  output logic [1:0]         step,
  output logic [1:0]         last_step,
  output logic [ENTRIES-1:0] step_set_read,
  output logic               trig_valid,
  output logic               trig_dir,
  output logic [4:0]         trig_entry,
  output logic [1:0]         trig_step
);

  logic [7:0][ENTRIES-1:0] step_set;
  logic [1:0]              step_following;
  logic [ENTRIES-1:0]      current_set_a;
  logic [ENTRIES-1:0]      current_set_b;
  logic [ENTRIES-1:0]      candidates_a;
  logic [ENTRIES-1:0]      candidates_b;
  logic                    advance;
  logic                    chosen_dir;
  logic [4:0]              chosen_entry;
  logic                    decision_valid;
  logic                    decision_dir;
  logic [4:0]              decision_entry;
  logic [1:0]              decision_step;

  // Program, entry set of step s and lane d at index 2s+d
  always_ff @(posedge config_clk) begin
    if (!reset_n) begin
      step_set <= '0;
      last_step <= 2'd0;
    end else begin
      if (write_step) begin
        step_set[step_index] <= write_step_set;
      end
      if (write_control) begin
        last_step <= write_last_step;
      end
    end
  end

  assign step_set_read = step_set[step_index];

  // Entry sets of the current step, loaded with the step so that the fire vectors meet only an AND
  assign step_following = step + 2'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      current_set_a <= '0;
      current_set_b <= '0;
    end else if (write_control) begin
      current_set_a <= step_set[0];
      current_set_b <= step_set[1];
    end else if (advance) begin
      current_set_a <= step_set[{step_following, 1'b0}];
      current_set_b <= step_set[{step_following, 1'b1}];
    end
  end

  // Firing entries of the current step
  assign candidates_a = fire_a & current_set_a;
  assign candidates_b = fire_b & current_set_b;
  assign advance = running && !write_control && (candidates_a != '0 || candidates_b != '0);

  always_comb begin
    chosen_dir = candidates_a == '0;
    chosen_entry = 5'd0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (chosen_dir ? candidates_b[entry] : candidates_a[entry]) begin
        chosen_entry = 5'(entry);
      end
    end
  end

  // Step decision
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      step <= 2'd0;
      decision_valid <= 1'b0;
      decision_dir <= 1'b0;
      decision_entry <= 5'd0;
      decision_step <= 2'd0;
    end else begin
      decision_valid <= advance;
      decision_dir <= advance & chosen_dir;
      decision_entry <= advance ? chosen_entry : 5'd0;
      decision_step <= advance ? step : 2'd0;
      if (write_control) begin
        running <= write_run;
        if (write_run) begin
          step <= 2'd0;
        end
      end else if (advance) begin
        if (step == last_step) begin
          running <= 1'b0;
        end else begin
          step <= step_following;
        end
      end
    end
  end

  // Trigger port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      trig_valid <= 1'b0;
      trig_dir <= 1'b0;
      trig_entry <= 5'd0;
      trig_step <= 2'd0;
    end else begin
      trig_valid <= decision_valid;
      trig_dir <= decision_dir;
      trig_entry <= decision_entry;
      trig_step <= decision_step;
    end
  end

endmodule
