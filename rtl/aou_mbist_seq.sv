module aou_mbist_seq
  import aou_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic drained,

  output logic select_next,
  input  logic select,
  output logic [SLICES-1:0] slice_bist_start,
  output logic top_bist_start,
  input  logic [SLICES-1:0] slice_bist_done,
  input  logic [SLICES-1:0][4:0] slice_bist_fail,
  input  logic top_bist_done,
  input  logic [2:0] top_bist_fail,
  output logic [SLICES-1:0] init_start,
  input  logic [SLICES-1:0] init_done,

  output logic busy,
  output logic done,
  output logic [22:0] fail
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    SELECT,
    RUN,
    RELEASE,
    CLEAR
  } state_t;

  state_t state;
  logic [1:0] settle;
  logic [SLICES:0] seen_low;
  logic [SLICES:0] finished;
  logic [SLICES:0] done_inputs;
  logic [SLICES-1:0] bist_done_q;
  logic [SLICES-1:0][4:0] bist_fail_q;

  // slice results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_done_q <= '0;
    end else begin
      bist_done_q <= slice_bist_done;
    end
    bist_fail_q <= slice_bist_fail;
  end

  assign done_inputs = {top_bist_done, bist_done_q};

  // busy is a flop that follows the state out of IDLE and back, because it
  // crosses to hclk, where a decode of the state could be caught mid-change
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      settle <= '0;
      seen_low <= '0;
      finished <= '0;
      slice_bist_start <= '0;
      top_bist_start <= 1'b0;
      init_start <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end else begin
      slice_bist_start <= '0;
      top_bist_start <= 1'b0;
      init_start <= '0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
            busy <= 1'b1;
            done <= 1'b0;
            fail <= '0;
          end
        end

        DRAIN: begin
          if (drained) begin
            state <= SELECT;
            settle <= '0;
          end
        end

        // give the select a few cycles to reach every macro multiplexer
        SELECT: begin
          settle <= settle + 1'b1;
          if (select && settle == 2'd3) begin
            state <= RUN;
            slice_bist_start <= '1;
            top_bist_start <= 1'b1;
            seen_low <= '0;
            finished <= '0;
          end
        end

        // a done input counts once it has been low after the start
        RUN: begin
          for (int engine = 0; engine <= SLICES; engine++) begin
            if (!done_inputs[engine]) begin
              seen_low[engine] <= 1'b1;
            end
            if (seen_low[engine] && done_inputs[engine] && !finished[engine]) begin
              finished[engine] <= 1'b1;
            end
          end
          for (int slice = 0; slice < SLICES; slice++) begin
            if (seen_low[slice] && done_inputs[slice] && !finished[slice]) begin
              fail[slice * 5 +: 5] <= bist_fail_q[slice];
            end
          end
          if (seen_low[SLICES] && done_inputs[SLICES] && !finished[SLICES]) begin
            fail[22:20] <= top_bist_fail;
          end
          if (&finished) begin
            state <= RELEASE;
            settle <= '0;
          end
        end

        RELEASE: begin
          settle <= settle + 1'b1;
          if (!select && settle == 2'd3) begin
            state <= CLEAR;
            init_start <= '1;
            seen_low <= '0;
          end
        end

        CLEAR: begin
          for (int slice = 0; slice < SLICES; slice++) begin
            if (!init_done[slice]) begin
              seen_low[slice] <= 1'b1;
            end
          end
          if (&seen_low[SLICES-1:0] && &init_done) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
          busy <= 1'b0;
        end
      endcase
    end
  end

  assign select_next = rst_n && (state == SELECT || state == RUN);

endmodule
