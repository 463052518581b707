`timescale 1ns/1ps

package aou_ref_pkg;

  import aou_pkg::*;

  localparam logic [31:0] FP32_QNAN = 32'h7fc00000;

  localparam int PATH_DEVICE = 0;
  localparam int PATH_HOST = 1;
  localparam int PATH_EITHER = 2;

  // opcode checks
  function automatic bit opcode_reserved(input logic [3:0] opcode);
    return opcode > OP_FADD;
  endfunction

  function automatic bit request_error(input logic [3:0] opcode, input logic [47:0] address);
    return opcode_reserved(opcode) || (address[2:0] != 3'd0);
  endfunction

  // binary32 addition, round to nearest even, subnormals kept
  function automatic logic [31:0] fadd32(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] larger;
    logic [31:0] smaller;
    logic sign;
    int exponent_larger;
    int exponent_smaller;
    int shift;
    logic [26:0] larger_sig;
    logic [26:0] smaller_sig;
    logic [26:0] aligned;
    logic [27:0] sum;
    logic [24:0] mantissa;
    logic [7:0] exponent_field;
    bit round_up;

    // special operands
    if (a[30:23] == 8'hff && a[22:0] != 0) return FP32_QNAN;
    if (b[30:23] == 8'hff && b[22:0] != 0) return FP32_QNAN;
    if (a[30:23] == 8'hff && b[30:23] == 8'hff) return (a[31] != b[31]) ? FP32_QNAN : a;
    if (a[30:23] == 8'hff) return a;
    if (b[30:23] == 8'hff) return b;

    // order by magnitude
    if (a[30:0] >= b[30:0]) begin
      larger = a;
      smaller = b;
    end else begin
      larger = b;
      smaller = a;
    end
    if (larger[30:0] == 0) return (a[31] && b[31]) ? 32'h80000000 : 32'h00000000;
    if (smaller[30:0] == 0) return larger;

    sign = larger[31];
    exponent_larger = (larger[30:23] == 0) ? 1 : int'(larger[30:23]);
    exponent_smaller = (smaller[30:23] == 0) ? 1 : int'(smaller[30:23]);
    larger_sig = {larger[30:23] != 0, larger[22:0], 3'b000};
    smaller_sig = {smaller[30:23] != 0, smaller[22:0], 3'b000};

    // align with sticky
    shift = exponent_larger - exponent_smaller;
    if (shift >= 27) begin
      aligned = {26'd0, smaller_sig != 0};
    end else begin
      aligned = smaller_sig >> shift;
      if ((smaller_sig & ((27'd1 << shift) - 27'd1)) != 0) aligned[0] = 1'b1;
    end

    // add or subtract magnitudes
    if (larger[31] == smaller[31]) begin
      sum = {1'b0, larger_sig} + {1'b0, aligned};
      if (sum[27]) begin
        sum = {1'b0, sum[27:2], sum[1] | sum[0]};
        exponent_larger++;
      end
    end else begin
      sum = {1'b0, larger_sig} - {1'b0, aligned};
      if (sum == 0) return 32'h00000000;
      while (!sum[26] && exponent_larger > 1) begin
        sum = sum << 1;
        exponent_larger--;
      end
    end

    // round to nearest even
    round_up = sum[2] && (sum[1] || sum[0] || sum[3]);
    mantissa = {1'b0, sum[26:3]} + (round_up ? 25'd1 : 25'd0);
    if (mantissa[24]) begin
      mantissa = mantissa >> 1;
      exponent_larger++;
    end
    if (exponent_larger >= 255) return {sign, 8'hff, 23'd0};
    exponent_field = mantissa[23] ? 8'(exponent_larger) : 8'd0;
    return {sign, exponent_field, mantissa[22:0]};
  endfunction

  // new value of the word
  function automatic logic [63:0] execute(input logic [3:0] opcode, input logic [63:0] old_value,
                                          input logic [63:0] operand, input logic [63:0] compare);
    case (opcode)
      OP_ADD: return old_value + operand;
      OP_SMIN: return ($signed(old_value) < $signed(operand)) ? old_value : operand;
      OP_SMAX: return ($signed(old_value) > $signed(operand)) ? old_value : operand;
      OP_UMIN: return (old_value < operand) ? old_value : operand;
      OP_UMAX: return (old_value > operand) ? old_value : operand;
      OP_AND: return old_value & operand;
      OP_OR: return old_value | operand;
      OP_XOR: return old_value ^ operand;
      OP_SWAP: return operand;
      OP_CAS: return (old_value == compare) ? operand : old_value;
      OP_FADD: return {old_value[63:32], fadd32(old_value[31:0], operand[31:0])};
      default: return old_value;
    endcase
  endfunction

  // steering
  function automatic logic [15:0] page_of(input logic [47:0] address);
    return address[27:12];
  endfunction

  function automatic logic [1:0] slice_of(input logic [47:0] address);
    return page_slice(address[27:12]);
  endfunction

  function automatic bit in_window(input logic [47:0] address, input logic [19:0] window_base);
    return address[47:28] == window_base;
  endfunction

  // page n of slice s, with page bits [1:0] set by the hash
  function automatic logic [15:0] page_in_slice(input int slice, input int number);
    logic [15:0] page;
    logic [1:0] hash;
    page = {number[13:0], 2'b00};
    hash = page_slice(page);
    page[0] = hash[0] ^ slice[0];
    page[1] = hash[1] ^ slice[1];
    return page;
  endfunction

  function automatic logic [47:0] word_address(input logic [19:0] window_base, input logic [15:0] page,
                                               input int word);
    return {window_base, page, word[8:0], 3'b000};
  endfunction

  // value of a word that no atomic has touched
  function automatic logic [63:0] initial_value(input logic [44:0] word);
    logic [63:0] mixed;
    mixed = {19'd0, word} * 64'h9e3779b97f4a7c15;
    mixed = mixed ^ (mixed >> 29);
    return mixed * 64'hbf58476d1ce4e5b9;
  endfunction

  // one chain of values per word
  typedef struct {
    longint serial;
    int group;
    logic [3:0] opcode;
    logic [63:0] operand;
    logic [63:0] compare;
    bit answered;
    logic [63:0] old_value;
    string name;
  } chain_entry_t;

  class word_chain;
    logic [63:0] value;
    logic [63:0] history[$];
    int group_place[int];
    chain_entry_t pending[$];

    function new(logic [63:0] start);
      value = start;
      history.push_back(start);
    endfunction

    function void restart(logic [63:0] start);
      pending.delete();
      history.delete();
      group_place.delete();
      value = start;
      history.push_back(start);
    endfunction

    function void add(chain_entry_t entry);
      pending.push_back(entry);
    endfunction

    function bit answer(longint serial, logic [63:0] old_value);
      foreach (pending[index]) begin
        if (pending[index].serial == serial) begin
          pending[index].answered = 1'b1;
          pending[index].old_value = old_value;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void remove(longint serial);
      foreach (pending[index]) begin
        if (pending[index].serial == serial) begin
          pending.delete(index);
          return;
        end
      end
    endfunction

    // place of an earlier value that a no-change atomic of this group may have seen
    function int earlier_place(int group, logic [63:0] old_value);
      int first;
      first = group_place.exists(group) ? group_place[group] : 0;
      for (int place = history.size() - 1; place >= first; place--) if (history[place] == old_value) return place;
      return -1;
    endfunction

    // An atomic can take the next place only as the oldest open one of its
    // stream and port. Among answered candidates that saw the current value,
    // one that leaves the value unchanged goes first, so that a later writer
    // still finds the value it saw. A no-change atomic answered late may also
    // sit at an earlier place that held its value.
    function void advance();
      forever begin
        int chosen;
        int place;
        int seen_groups[int];
        logic [63:0] next_value;
        chosen = -1;
        place = -1;
        seen_groups.delete();
        foreach (pending[index]) begin
          if (!seen_groups.exists(pending[index].group)) begin
            seen_groups[pending[index].group] = 1;
            if (pending[index].answered) begin
              next_value = execute(pending[index].opcode, pending[index].old_value, pending[index].operand,
                                   pending[index].compare);
              if (pending[index].old_value == value) begin
                if (chosen < 0 || next_value == value) begin
                  chosen = index;
                  place = history.size() - 1;
                end
                if (next_value == value) break;
              end else if (next_value == pending[index].old_value) begin
                int earlier;
                earlier = earlier_place(pending[index].group, pending[index].old_value);
                if (earlier >= 0) begin
                  chosen = index;
                  place = earlier;
                  break;
                end
              end
            end
          end
        end
        if (chosen < 0) return;
        group_place[pending[chosen].group] = place;
        if (place == history.size() - 1) begin
          value = execute(pending[chosen].opcode, value, pending[chosen].operand, pending[chosen].compare);
          history.push_back(value);
        end
        pending.delete(chosen);
      end
    endfunction
  endclass

  class order_model;
    word_chain chains[logic [44:0]];

    function word_chain chain(logic [44:0] word);
      word_chain created;
      if (chains.exists(word)) return chains[word];
      created = new(64'd0);
      created.restart(initial_value(word));
      chains[word] = created;
      return created;
    endfunction

    function void accept(logic [44:0] word, chain_entry_t entry);
      word_chain target;
      target = chain(word);
      target.add(entry);
    endfunction

    function bit answer(logic [44:0] word, longint serial, logic [63:0] old_value);
      word_chain target;
      target = chain(word);
      if (!target.answer(serial, old_value)) return 1'b0;
      target.advance();
      return 1'b1;
    endfunction

    function void cancel(logic [44:0] word, longint serial);
      word_chain target;
      target = chain(word);
      target.remove(serial);
      target.advance();
    endfunction

    function logic [63:0] value(logic [44:0] word);
      word_chain target;
      target = chain(word);
      return target.value;
    endfunction

    // memory holds what the unit finished before a core reset
    function void restart(logic [44:0] word, logic [63:0] memory_value);
      word_chain target;
      target = chain(word);
      target.restart(memory_value);
    endfunction
  endclass

endpackage
