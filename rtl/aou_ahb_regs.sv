module aou_ahb_regs
  import aou_pkg::*;
(
  input  logic hclk,
  input  logic front_rst_n,
  input  logic rst_n,
  input  logic port_open,

  input  logic ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hresp,

  input  logic core_up,
  input  logic [3:0] core_status,
  output logic request_toggle,
  output logic request_write,
  output logic [2:0] request_index,
  output logic [20:0] request_wdata,
  input  logic reply_toggle,
  input  logic reply_error,
  input  logic [23:0] reply_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    REQUEST,
    WAIT,
    ERROR,
    TAKE,
    JUDGE
  } state_t;

  state_t state;
  logic address_phase;
  logic [7:0] address;
  logic write;
  logic [2:0] size;
  logic register_exists;
  logic read_only;
  logic core_side;

  // address phase
  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;

  always_ff @(posedge hclk) begin
    if (address_phase) begin
      address <= ahb_haddr[7:0];
      write <= ahb_hwrite;
      size <= ahb_hsize;
    end
  end

  // decode
  assign register_exists = address[1:0] == 2'b00 && address <= REG_D2H_CREDITS;
  assign read_only = address == REG_ID || address == REG_STATUS || address == REG_MBIST_FAIL
                     || address == REG_D2H_CREDITS;
  assign core_side = !(address == REG_ID || address == REG_STATUS);

  // every access takes at least one wait state, and an ERROR takes two cycles.
  // the bus interface leaves reset with hresetn itself, which AHB-Lite releases
  // in step with hclk, and holds a transfer in wait states until the rest of
  // the hclk logic has left its synchronized reset
  always_ff @(posedge hclk) begin
    if (!front_rst_n) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          ahb_hresp <= 1'b0;
          if (address_phase) begin
            ahb_hreadyout <= 1'b0;
            state <= DECODE;
          end
        end

        DECODE: begin
          if (!port_open) begin
            state <= DECODE;
          end else if (size != 3'd2 || !register_exists || (write && read_only) || (core_side && !core_up)) begin
            ahb_hresp <= 1'b1;
            state <= ERROR;
          end else if (!core_side) begin
            ahb_hrdata <= address == REG_ID ? ID_VALUE : {27'd0, core_status, !core_up};
            ahb_hreadyout <= 1'b1;
            state <= IDLE;
          end else begin
            state <= REQUEST;
          end
        end

        REQUEST: begin
          if (!core_up) begin
            ahb_hresp <= 1'b1;
            state <= ERROR;
          end else begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (!core_up) begin
            ahb_hresp <= 1'b1;
            state <= ERROR;
          end else if (reply_toggle == request_toggle) begin
            state <= TAKE;
          end
        end

        // the core sets the reply data and drops core_up only one clk cycle ahead of the toggle, so the
        // reply is taken one hclk edge after the match and core_up is judged one edge later still
        TAKE: begin
          ahb_hrdata <= {reply_rdata[23], 8'd0, reply_rdata[22:0]};
          if (reply_error) begin
            ahb_hresp <= 1'b1;
            state <= ERROR;
          end else begin
            state <= JUDGE;
          end
        end

        JUDGE: begin
          if (!core_up) begin
            ahb_hresp <= 1'b1;
            state <= ERROR;
          end else begin
            ahb_hreadyout <= 1'b1;
            state <= IDLE;
          end
        end

        ERROR: begin
          ahb_hreadyout <= 1'b1;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // request to the core, on the synchronized reset that the crossing shares
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_index <= '0;
      request_wdata <= '0;
    end else if (!core_up) begin
      request_toggle <= 1'b0;
    end else if (state == DECODE && port_open && core_side) begin
      request_write <= write;
      request_index <= address[4:2];
      request_wdata <= {ahb_hwdata[31], ahb_hwdata[19:0]};
    end else if (state == REQUEST) begin
      request_toggle <= !request_toggle;
    end
  end

endmodule
