`timescale 1ns/1ps

package aou_tb_host_pkg;

  import aou_pkg::*;
  import aou_ref_pkg::*;
  import aou_tb_pkg::*;

  typedef struct {
    longint due_edge;
    logic [95:0] data;
  } host_response_t;

  class host_link;

    // settings a run may change
    int credit_limit;
    int credit_gap;
    int credit_total;
    int delay_min;
    int delay_max;
    bit error_words[logic [44:0]];
    int error_status;

    // state
    real release_time;
    int credits;
    int given;
    int quiet_cycles;
    bit expect_data;
    logic [127:0] header;
    host_response_t pending[$];
    bit tags[int];
    bit credit;
    bit response_valid;
    logic [95:0] response_data;
    longint pairs;
    int header_slices[$];
    longint first_credit_edge;
    realtime first_credit_time;

    function new();
      credit_limit = 32;
      credit_gap = 1;
      credit_total = -1;
      delay_min = 4;
      delay_max = 40;
      error_status = 0;
      pairs = 0;
      release_time = 0.0;
      reset();
    endfunction

    function void reset();
      credits = 0;
      given = 0;
      quiet_cycles = 0;
      expect_data = 1'b0;
      pending.delete();
      tags.delete();
      credit = 1'b0;
      response_valid = 1'b0;
      response_data = '0;
      first_credit_edge = -1;
    endfunction

    // transfers at this edge
    function void sample(bit valid, logic [127:0] data, longint edge_now);
      if (valid) begin
        if (credits == 0) fail("D2H beat without a credit");
        else credits--;
        if (!expect_data) begin
          header = data;
          expect_data = 1'b1;
          if (data[127:58] != 0) fail($sformatf("D2H header: reserved bits %h", data[127:58]));
          if (data[D2H_ADDR +: 3] != 0) fail($sformatf("D2H header: address %h not aligned", data[D2H_ADDR +: 48]));
          if (tags.exists(int'(data[D2H_TAG +: 6]))) fail($sformatf("D2H header: tag %0d already open", data[5:0]));
          if (opcode_reserved(data[D2H_OPCODE +: 4])) fail($sformatf("D2H header: opcode %0d", data[9:6]));
          header_slices.push_back(int'(slice_of(data[D2H_ADDR +: 48])));
        end else begin
          execute(data, edge_now);
          expect_data = 1'b0;
        end
      end else if (expect_data) begin
        fail("D2H data beat missing in the cycle after its header");
        expect_data = 1'b0;
      end
      if (credit) begin
        credits++;
        if (first_credit_edge < 0) begin
          first_credit_edge = edge_now;
          first_credit_time = $realtime;
        end
      end
      if (response_valid) begin
        tags.delete(int'(response_data[H2D_TAG +: 6]));
        response_valid = 1'b0;
      end
    endfunction

    function void execute(logic [127:0] data, longint edge_now);
      logic [3:0] opcode;
      logic [47:0] address;
      logic [44:0] word;
      logic [63:0] old_value;
      logic [1:0] status;
      host_response_t response;
      opcode = header[D2H_OPCODE +: 4];
      address = header[D2H_ADDR +: 48];
      word = address[47:3];
      board.forwarded(opcode, address, data[63:0], data[127:64]);
      old_value = memory_read(word);
      status = 2'd0;
      if (error_words.exists(word)) begin
        // 0 draws a bad status from 1 to 3
        status = error_status != 0 ? 2'(error_status) : 2'($urandom_range(3, 1));
        old_value = ~old_value;
        board.note_error_return(word);
      end else begin
        memory_write(word, aou_ref_pkg::execute(opcode, old_value, data[63:0], data[127:64]));
      end
      response.data = {24'd0, old_value, status, header[D2H_TAG +: 6]};
      response.due_edge = edge_now + longint'($urandom_range(delay_max, delay_min));
      tags[int'(header[D2H_TAG +: 6])] = 1'b1;
      pending.push_back(response);
      pairs++;
    endfunction

    // outputs for the next edge
    function void drive(longint next_edge, bit in_reset);
      int chosen;
      int due;
      credit = 1'b0;
      quiet_cycles++;
      if (!in_reset && $realtime >= release_time + 8.0 * period_ns - 0.01 && credits < credit_limit &&
          quiet_cycles >= credit_gap && (credit_total < 0 || given < credit_total)) begin
        credit = 1'b1;
        given++;
        quiet_cycles = 0;
      end
      chosen = -1;
      due = 0;
      response_valid = 1'b0;
      if (in_reset) return;
      foreach (pending[index]) begin
        if (pending[index].due_edge <= next_edge) begin
          due++;
          if (chosen < 0 || $urandom_range(due - 1) == 0) chosen = index;
        end
      end
      if (chosen >= 0) begin
        response_valid = 1'b1;
        response_data = pending[chosen].data;
        pending.delete(chosen);
      end
    endfunction
  endclass

endpackage
