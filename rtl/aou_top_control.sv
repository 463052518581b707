module aou_top_control
  import aou_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic ahb_up,
  input  logic access_toggle,
  input  logic access_write,
  input  logic [2:0] access_index,
  input  logic [20:0] access_wdata,
  output logic ack_toggle,
  output logic ack_error,
  output logic [23:0] ack_rdata,

  input  logic [SLICES-1:0] inflight_zero,
  input  logic [SLICES-1:0] llc_empty,
  input  logic [PORTS-1:0] port_holds,
  input  logic any_old,
  output logic [SLICES-1:0] slice_open,
  output logic mark_old,
  output logic accept_enable,
  output logic ports_ready,
  output logic update_busy,

  output logic [19:0] window_base,
  output logic [SLICES-1:0] bias_wr_valid,
  output logic [13:0] bias_wr_page,
  output logic bias_wr_value,
  input  logic [SLICES-1:0] slice_bias_wr_done,
  input  logic [SLICES-1:0] slice_init_done,
  input  logic [SLICES-1:0] slice_idle,
  output logic [SLICES-1:0] init_done,

  output logic mbist_start,
  output logic mbist_drained,
  input  logic mbist_busy,
  input  logic [22:0] mbist_fail,
  input  logic [7:0] d2h_credits
);

  localparam logic [2:0] INDEX_WINDOW = REG_WINDOW[4:2];
  localparam logic [2:0] INDEX_BIAS = REG_BIAS[4:2];
  localparam logic [2:0] INDEX_MBIST_CTRL = REG_MBIST_CTRL[4:2];
  localparam logic [2:0] INDEX_MBIST_FAIL = REG_MBIST_FAIL[4:2];
  localparam logic [2:0] INDEX_D2H_CREDITS = REG_D2H_CREDITS[4:2];

  typedef enum logic [1:0] {
    UPDATE_IDLE,
    UPDATE_DRAIN,
    UPDATE_APPLY,
    UPDATE_WAIT
  } update_state_t;

  logic request_seen;
  logic reply_pending;
  logic new_access;
  logic writable;
  logic write_refused;
  logic window_write;
  logic bias_write;
  logic [15:0] bias_page;
  logic [19:0] pending_window;
  logic update_is_bias;
  logic [SLICES-1:0] update_mask;
  update_state_t update_state;
  logic [SLICES-1:0] bias_done;
  logic [SLICES-1:0] idle;
  logic [SLICES-1:0] drained;
  logic [1:0] update_quiet;
  logic [1:0] mbist_quiet;
  logic bias_done_seen_low;

  // slice status inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bias_done <= '0;
      init_done <= '0;
      idle <= '0;
    end else begin
      bias_done <= slice_bias_wr_done;
      init_done <= slice_init_done;
      idle <= slice_idle;
    end
  end

  // register access from the AHB-Lite side
  assign new_access = ahb_up && access_toggle != request_seen;
  assign writable = access_index == INDEX_WINDOW || access_index == INDEX_BIAS
                    || access_index == INDEX_MBIST_CTRL;
  assign write_refused = !writable || update_busy || mbist_busy;
  assign window_write = new_access && access_write && !write_refused && access_index == INDEX_WINDOW;
  assign bias_write = new_access && access_write && !write_refused && access_index == INDEX_BIAS;
  assign mbist_start = new_access && access_write && !write_refused && access_index == INDEX_MBIST_CTRL
                       && access_wdata[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      reply_pending <= 1'b0;
      ack_toggle <= 1'b0;
      ack_error <= 1'b0;
      ack_rdata <= '0;
    end else if (!ahb_up) begin
      request_seen <= access_toggle;
      reply_pending <= 1'b0;
      ack_toggle <= access_toggle;
    end else if (new_access) begin
      request_seen <= access_toggle;
      reply_pending <= 1'b1;
      ack_error <= access_write && write_refused;
      case (access_index)
        INDEX_WINDOW: ack_rdata <= {4'd0, window_base};
        INDEX_BIAS: ack_rdata <= {bias_wr_value, 7'd0, bias_page};
        INDEX_MBIST_FAIL: ack_rdata <= {1'b0, mbist_fail};
        INDEX_D2H_CREDITS: ack_rdata <= {16'd0, d2h_credits};
        default: ack_rdata <= '0;
      endcase
    end else if (reply_pending) begin
      reply_pending <= 1'b0;
      ack_toggle <= request_seen;
    end
  end

  // bias and window updates
  assign mark_old = window_write || bias_write;

  // a slice that is still clearing its bias table would drop an update, so it
  // counts as drained only once its clear has ended
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_drained
    assign drained[slice] = inflight_zero[slice] && llc_empty[slice] && idle[slice] && init_done[slice];
    assign slice_open[slice] = !(update_busy && update_mask[slice]);
  end

  // update_busy is a flop beside the state, not a decode of it, because it
  // also crosses to hclk as a status bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_state <= UPDATE_IDLE;
      update_busy <= 1'b0;
      update_is_bias <= 1'b0;
      update_mask <= '0;
      update_quiet <= '0;
      window_base <= '0;
      pending_window <= '0;
      bias_page <= '0;
      bias_wr_value <= 1'b0;
      bias_wr_valid <= '0;
      bias_done_seen_low <= 1'b0;
    end else begin
      bias_wr_valid <= '0;
      case (update_state)
        UPDATE_IDLE: begin
          if (window_write) begin
            pending_window <= access_wdata[19:0];
            update_mask <= '1;
            update_is_bias <= 1'b0;
            update_quiet <= '0;
            update_state <= UPDATE_DRAIN;
            update_busy <= 1'b1;
          end else if (bias_write) begin
            bias_page <= access_wdata[15:0];
            bias_wr_value <= access_wdata[20];
            update_mask <= SLICES'(1) << page_slice(access_wdata[15:0]);
            update_is_bias <= 1'b1;
            update_quiet <= '0;
            update_state <= UPDATE_DRAIN;
            update_busy <= 1'b1;
          end
        end

        // the drain must hold for three cycles to cover the registers between slice and count
        UPDATE_DRAIN: begin
          if (&(drained | ~update_mask) && !any_old) begin
            update_quiet <= update_quiet + 1'b1;
            if (update_quiet == 2'd3) begin
              update_state <= UPDATE_APPLY;
            end
          end else begin
            update_quiet <= '0;
          end
        end

        UPDATE_APPLY: begin
          if (update_is_bias) begin
            bias_wr_valid <= update_mask;
            bias_done_seen_low <= 1'b0;
            update_state <= UPDATE_WAIT;
          end else begin
            window_base <= pending_window;
            update_state <= UPDATE_IDLE;
            update_busy <= 1'b0;
          end
        end

        UPDATE_WAIT: begin
          if (!(|(bias_done & update_mask))) begin
            bias_done_seen_low <= 1'b1;
          end
          if (bias_done_seen_low && |(bias_done & update_mask)) begin
            update_state <= UPDATE_IDLE;
            update_busy <= 1'b0;
          end
        end

        default: begin
          update_state <= UPDATE_IDLE;
          update_busy <= 1'b0;
        end
      endcase
    end
  end

  assign bias_wr_page = bias_page[15:2];

  // quiet unit before MBIST takes the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_quiet <= '0;
    end else if (&drained && !(|port_holds)) begin
      mbist_quiet <= mbist_quiet == 2'd3 ? mbist_quiet : mbist_quiet + 1'b1;
    end else begin
      mbist_quiet <= '0;
    end
  end

  assign mbist_drained = mbist_quiet == 2'd3;

  // request ports open once every bias clear is done and no MBIST runs
  assign accept_enable = &init_done && !mbist_busy && !mbist_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ports_ready <= 1'b0;
    end else begin
      ports_ready <= accept_enable;
    end
  end

endmodule
