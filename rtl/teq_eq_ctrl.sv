// ----------------------------------------------------------------------
// teq_eq_ctrl.sv
// Equalizer pass sequencer and step scheduler
// ----------------------------------------------------------------------

module teq_eq_ctrl #(
  parameter int LANES = 16
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              start,
  output logic              done,
  output logic              busy,
  input  logic              qam32,
  // pass
  output logic              pass_start,
  output logic              backward,
  output logic [1:0]        burst,
  output logic              init_forward,
  output logic              init_backward,
  // fetch
  input  logic [1:0][6:0]   fetched,
  input  logic              taps_ready,
  output logic [1:0][6:0]   steps_issued,
  // lane issue
  output logic              issue_valid,
  output logic              issue_half,
  output logic              issue_known,
  output logic              issue_first,
  output logic              issue_last,
  output logic [4:0]        issue_label,
  output logic [4:0]        issue_base,
  output logic [2:0]        issue_offset,
  output logic [2:0]        issue_slot,
  output logic              push_valid,
  output logic              push_first,
  input  logic [3:0]        queue_count,
  input  logic              queue_idle,
  // ISI jobs
  output logic              job_valid,
  output logic              job_half,
  output logic [2:0]        job_state,
  output logic [6:0]        job_center,
  // history slots of the job (index + 1 to + 3, modulo 8), one
  // register for each slot so that no adder and no shared select sits
  // between the launch register and the ISI unit's history selects
  output logic [3:1][2:0]   job_slot,
  input  logic              job_done,
  input  logic              job_done_half,
  output logic              path_clear,
  output logic              path_update,
  output logic              path_half,
  output logic              load_valid,
  output logic              load_half,
  output logic [6:0]        load_index,
  // step ends and stored decisions
  input  logic              final_now,
  input  logic              final_half,
  input  logic              final_soon,
  input  logic              final_soon_half,
  input  logic              job_soon,
  input  logic              job_soon_half,
  input  logic              stored_write,
  input  logic              stored_half,
  // backward reads of the forward metrics
  output logic              read_valid,
  output logic              read_alpha,
  output logic              read_zero,
  output logic              read_half,
  output logic [7:0]        read_address,
  output logic [2:0]        read_slot
);

  import teq_eq_pkg::*;

  localparam logic [6:0] STEPS = 7'd66;
  localparam int CYCLES32 = (256 + LANES - 1) / LANES;
  localparam int CYCLES16 = ((128 + LANES - 1) / LANES > 8) ? (128 + LANES - 1) / LANES : 8;

  typedef enum logic [2:0] {
    IDLE,
    FORWARD_START,
    FORWARD,
    BACKWARD_START,
    BACKWARD,
    FINISH
  } phase_t;

  phase_t           phase;
  logic [3:0]       settle;
  logic [1:0][6:0]  finals;
  logic [1:0][6:0]  jobs;
  logic [1:0][6:0]  jobs_done;
  logic [1:0][6:0]  paths;
  logic [1:0][6:0]  reads;
  logic [1:0][6:0]  reads_done;
  logic [1:0]       first_data;
  logic             running;
  logic             passes_done;

  assign running     = phase == FORWARD || phase == BACKWARD;
  assign passes_done = finals[0] == STEPS && finals[1] == STEPS;

  // ====================================================================
  // Sequence of passes
  // ====================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      phase  <= IDLE;
      burst  <= '0;
      settle <= '0;
      done   <= 1'b0;
    end else begin
      done <= 1'b0;
      case (phase)
        IDLE: begin
          burst <= '0;
          if (start)
            phase <= FORWARD_START;
        end
        FORWARD_START: begin
          phase <= FORWARD;
        end
        FORWARD: begin
          settle <= '0;
          if (passes_done)
            phase <= BACKWARD_START;
        end
        BACKWARD_START: begin
          // the last forward word lands and the first alpha words return
          settle <= settle + 4'd1;
          if (settle == 4'd8)
            phase <= BACKWARD;
        end
        BACKWARD: begin
          if (passes_done) begin
            burst <= burst + 2'd1;
            phase <= (burst == 2'd3) ? FINISH : FORWARD_START;
          end
        end
        FINISH: begin
          if (queue_idle) begin
            done  <= 1'b1;
            phase <= IDLE;
          end
        end
        default: phase <= IDLE;
      endcase
    end
  end

  assign busy          = phase != IDLE;
  assign pass_start    = phase == FORWARD_START || (phase == BACKWARD_START && settle == 4'd0);
  assign backward      = phase == BACKWARD_START || phase == BACKWARD;
  assign init_forward  = phase == FORWARD_START;
  assign init_backward = phase == BACKWARD_START && settle == 4'd0;
  assign path_clear    = phase == FORWARD_START;

  // ====================================================================
  // Positions of a step
  // ====================================================================

  function automatic logic signed [8:0] step_position(input logic back, input logic half, input logic [6:0] index);
    if (back)
      return half ? 9'(9'sd147 - 9'(index)) : 9'(9'sd65 - 9'(index));
    return half ? 9'(9'sd82 + 9'(index)) : 9'(9'(index));
  endfunction

  // ====================================================================
  // Lane issue, strictly alternating between the halves
  // ====================================================================

  // A step is chosen one cycle before its first lane cycle, so the
  // events that free it are taken one cycle early: a step end or a job
  // end in the next cycle still lets the step's z load in time.
  logic              next_half;
  logic              stepping;
  logic              step_half;
  logic              step_known;
  logic [4:0]        step_label;
  logic [4:0]        step_cycles;
  logic [4:0]        step_count;
  logic [8:0]        lane_base;
  logic [1:0]        ready;
  logic              begin_step;
  logic signed [8:0] begin_position;
  logic              begin_known;
  logic [4:0]        begin_cycles;
  logic [6:0]        issue_index;

  for (genvar h = 0; h < 2; h++) begin : g_ready
    logic [6:0] index;
    logic       data;
    logic [6:0] finals_seen;
    logic [6:0] jobs_seen;
    assign index       = steps_issued[h];
    assign data        = is_data(step_position(backward, h[0], index));
    assign finals_seen = finals[h] + 7'(final_now && final_half == h[0]) + 7'(final_soon && final_soon_half == h[0]);
    assign jobs_seen   = jobs_done[h] + 7'(job_done && job_done_half == h[0]) + 7'(job_soon && job_soon_half == h[0]);
    assign ready[h] = running && index < STEPS && jobs_seen > index && fetched[h] >= index + 7'd6 &&
                      finals_seen == index &&
                      (!backward || (reads_done[h] > index && (!data || queue_count < 4'd7)));
  end

  assign begin_step     = !stepping && ready[next_half];
  assign begin_position = step_position(backward, next_half, steps_issued[next_half]);
  assign begin_known    = !is_data(begin_position);
  assign begin_cycles   = begin_known ? 5'd1 : (qam32 ? 5'(CYCLES32) : 5'(CYCLES16));

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      stepping     <= 1'b0;
      next_half    <= 1'b0;
      steps_issued <= '0;
      first_data   <= 2'b11;
      issue_valid  <= 1'b0;
    end else begin
      if (begin_step) begin
        stepping                <= begin_cycles != 5'd1;
        step_half               <= next_half;
        step_known              <= begin_known;
        step_label              <= known_label(qam32, begin_position);
        step_cycles             <= begin_cycles;
        step_count              <= 5'd1;
        lane_base               <= 9'(LANES);
        next_half               <= ~next_half;
        steps_issued[next_half] <= steps_issued[next_half] + 7'd1;
        if (backward && !begin_known)
          first_data[next_half] <= 1'b0;
      end else if (stepping) begin
        step_count <= step_count + 5'd1;
        lane_base  <= lane_base + 9'(LANES);
        if (step_count + 5'd1 == step_cycles)
          stepping <= 1'b0;
      end

      if (begin_step) begin
        issue_valid  <= 1'b1;
        issue_half   <= next_half;
        issue_known  <= begin_known;
        issue_first  <= 1'b1;
        issue_last   <= begin_cycles == 5'd1;
        issue_label  <= known_label(qam32, begin_position);
        issue_base   <= 5'd0;
        issue_offset <= 3'd0;
        issue_slot   <= backward ? steps_issued[next_half][2:0] : 3'(steps_issued[next_half] + 7'd5);
        issue_index  <= steps_issued[next_half];
        push_valid   <= backward && !begin_known;
        push_first   <= first_data[next_half];
      end else begin
        issue_valid  <= stepping;
        issue_first  <= 1'b0;
        issue_last   <= step_count + 5'd1 == step_cycles;
        issue_base   <= lane_base[7:3];
        issue_offset <= (LANES % 8 == 0) ? 3'd0 : lane_base[2:0];
        push_valid   <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    load_valid <= issue_valid && issue_first;
    load_half  <= issue_half;
    load_index <= issue_index;
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      finals <= '0;
    end else if (final_now) begin
      finals[final_half] <= finals[final_half] + 7'd1;
    end
  end

  // ====================================================================
  // ISI jobs, one state a cycle
  // ====================================================================

  logic [1:0] job_ready;
  logic       job_prefer;
  logic       job_pick;
  logic       job_begin;

  for (genvar h = 0; h < 2; h++) begin : g_job
    logic [6:0] index;
    logic       history_ok;
    assign index      = jobs[h];
    assign history_ok = backward ? reads_done[h] >= index + 7'd4 : (index == 7'd0 || paths[h] + 7'd1 >= index);
    assign job_ready[h] = running && taps_ready && index < STEPS && steps_issued[h] >= index &&
                          fetched[h] >= index + 7'd6 && history_ok;
  end

  assign job_pick  = (job_ready[0] && job_ready[1]) ? job_prefer : job_ready[1];
  assign job_begin = (!job_valid || job_state == 3'd7) && job_ready != 2'b00;

  // the next job is picked during the last state of the running one
  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      job_valid  <= 1'b0;
      job_prefer <= 1'b0;
      jobs       <= '0;
      job_state  <= '0;
    end else if (job_begin) begin
      job_valid      <= 1'b1;
      job_half       <= job_pick;
      for (int k = 1; k <= 3; k++)
        job_slot[k]  <= 3'(jobs[job_pick] + 7'(k));
      job_center     <= backward ? jobs[job_pick] : jobs[job_pick] + 7'd5;
      job_state      <= '0;
      job_prefer     <= ~job_pick;
      jobs[job_pick] <= jobs[job_pick] + 7'd1;
    end else if (job_valid) begin
      job_state <= job_state + 3'd1;
      if (job_state == 3'd7)
        job_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      jobs_done <= '0;
    end else if (job_done) begin
      jobs_done[job_done_half] <= jobs_done[job_done_half] + 7'd1;
    end
  end

  // survivor paths move on once the job that needed the old ones is out
  logic [1:0] path_ready;

  for (genvar h = 0; h < 2; h++) begin : g_path
    assign path_ready[h] = !backward && finals[h] > paths[h] && jobs[h] >= paths[h] + 7'd2 &&
                           !(job_valid && job_half == h[0]);
  end

  assign path_update = path_ready != 2'b00;
  assign path_half   = !path_ready[0];

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      paths <= '0;
    end else if (path_update) begin
      paths[path_half] <= paths[path_half] + 7'd1;
    end
  end

  // ====================================================================
  // Backward reads: alpha the cycle after a step end, decisions ahead
  // ====================================================================

  logic [1:0]       alpha_wanted;
  logic [1:0][6:0]  alpha_step;
  logic [1:0]       decision_ready;
  logic             decision_prefer;
  logic             decision_pick;
  logic             alpha_pick;

  for (genvar h = 0; h < 2; h++) begin : g_reads
    assign decision_ready[h] = phase == BACKWARD && reads[h] <= 7'd68 && reads[h] <= steps_issued[h] + 7'd7;
  end

  assign alpha_pick    = !alpha_wanted[0];
  assign decision_pick = (decision_ready[0] && decision_ready[1]) ? decision_prefer : decision_ready[1];

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      alpha_wanted <= backward ? 2'b11 : 2'b00;
      alpha_step   <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (alpha_wanted != 2'b00 && alpha_pick == h[0])
          alpha_wanted[h] <= 1'b0;
        if (backward && final_now && final_half == h[0] && finals[h] + 7'd2 < STEPS) begin
          alpha_wanted[h] <= 1'b1;
          alpha_step[h]   <= finals[h] + 7'd1;
        end
      end
    end
  end

  always_comb begin
    logic signed [8:0] position;
    logic signed [8:0] first;
    read_valid   = 1'b0;
    read_alpha   = 1'b0;
    read_zero    = 1'b0;
    read_half    = 1'b0;
    read_address = '0;
    read_slot    = '0;
    position     = '0;
    first        = '0;
    if (alpha_wanted != 2'b00) begin
      position     = 9'(step_position(1'b1, alpha_pick, alpha_step[alpha_pick]) - 9'sd1);
      read_valid   = 1'b1;
      read_alpha   = 1'b1;
      read_half    = alpha_pick;
      read_address = position[7:0];
    end else if (decision_ready != 2'b00) begin
      position     = 9'(step_position(1'b1, decision_pick, reads[decision_pick]) - 9'sd1);
      first        = decision_pick ? 9'sd82 : 9'sd0;
      read_valid   = 1'b1;
      read_zero    = position < first;
      read_half    = decision_pick;
      read_address = position[7:0];
      read_slot    = reads[decision_pick][2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      reads           <= '0;
      decision_prefer <= 1'b0;
    end else if (alpha_wanted == 2'b00 && decision_ready != 2'b00) begin
      reads[decision_pick] <= reads[decision_pick] + 7'd1;
      decision_prefer      <= ~decision_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      reads_done <= '0;
    end else if (stored_write) begin
      reads_done[stored_half] <= reads_done[stored_half] + 7'd1;
    end
  end

endmodule
