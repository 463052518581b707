`timescale 1ns/1ps

module aou_tb_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORTED = 2;

  real hclk_period_ns = 2.5;
  realtime start_time;
  realtime end_time;
  int data_cycles;
  int wait_limit = 2000;
  bit verbose = 1'b0;

  initial verbose = $test$plusargs("ahb_trace");

  logic sampled_ready;
  logic sampled_resp;
  logic [31:0] sampled_rdata;
  logic sampled_reset;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  // sample just before the next rising edge, then step past it
  task automatic step();
    @(negedge hclk);
    #(hclk_period_ns * 0.4);
    sampled_ready = hreadyout;
    sampled_resp = hresp;
    sampled_rdata = hrdata;
    sampled_reset = !hresetn;
    @(posedge hclk);
    #(hclk_period_ns * 0.1);
  endtask

  task automatic idle_bus();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

  // one single transfer, address phase then data phase
  task automatic access(input bit write, input logic [31:0] address, input logic [31:0] wdata,
                        input logic [2:0] size, output logic [31:0] rdata, output int resp);
    int waited;
    rdata = '0;
    @(posedge hclk);
    #(hclk_period_ns * 0.1);
    if (!hresetn) begin
      resp = RESP_ABORTED;
      return;
    end
    start_time = $realtime;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;

    waited = 0;
    do begin
      step();
      waited++;
      if (sampled_reset) begin
        idle_bus();
        resp = RESP_ABORTED;
        return;
      end
    end while (!sampled_ready && waited < wait_limit);

    idle_bus();
    hwdata = write ? wdata : 32'hdeadbeef;
    waited = 0;
    do begin
      step();
      waited++;
      if (sampled_reset) begin
        resp = RESP_ABORTED;
        return;
      end
    end while (!sampled_ready && waited < wait_limit);
    end_time = $realtime;
    data_cycles = waited;
    if (waited >= wait_limit) begin
      resp = RESP_ABORTED;
      return;
    end
    rdata = sampled_rdata;
    resp = sampled_resp ? RESP_ERROR : RESP_OKAY;
    if (verbose)
      $display("AHB %s 0x%08h size %0d data %h: response %0d, %t to %t", write ? "write" : "read", address, size,
               write ? wdata : rdata, resp, start_time, end_time);
  endtask

  // every ERROR response takes two cycles, hreadyout low in the first and high in the second, judged at
  // each edge before it takes effect
  int error_responses = 0;
  bit first_error_cycle = 1'b0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      first_error_cycle = 1'b0;
    end else begin
      if (hresp === 1'b1 && hreadyout === 1'b1) begin
        error_responses++;
        if (!first_error_cycle)
          aou_tb_pkg::fail("AHB-Lite ERROR response without a first cycle of hresp 1 and hreadyout 0");
      end else if (first_error_cycle) begin
        aou_tb_pkg::fail($sformatf("AHB-Lite ERROR response with hresp %b and hreadyout %b in its second cycle",
                                   hresp, hreadyout));
      end
      first_error_cycle = hresp === 1'b1 && hreadyout === 1'b0;
    end
  end

  function automatic void report();
    $display("AHB-Lite: %0d ERROR responses judged", error_responses);
  endfunction

  task automatic write(input logic [7:0] offset, input logic [31:0] data, output int resp);
    logic [31:0] unused;
    access(1'b1, {24'h000000, offset}, data, 3'd2, unused, resp);
  endtask

  task automatic read(input logic [7:0] offset, output logic [31:0] data, output int resp);
    access(1'b0, {24'h000000, offset}, 32'd0, 3'd2, data, resp);
  endtask

endmodule
