`timescale 1ns/1ps

package aou_tb_cache_pkg;

  import aou_pkg::*;
  import aou_ref_pkg::*;
  import aou_tb_pkg::*;

  typedef struct {
    longint due_edge;
    logic [6:0] tag;
    logic [44:0] word;
    logic [63:0] data;
    bit error;
  } cache_return_t;

  class cache_port;
    int port;

    // settings a run may change
    int latency_min;
    int latency_max;
    bit any_order;
    int ready_percent;
    int ready_period;
    bit hold;
    int error_returns[logic [44:0]];

    // writes that a directed phase expects, each exactly once
    bit writes_listed;
    logic [63:0] listed_writes[logic [44:0]];

    // state
    cache_return_t pending[$];
    bit tags[int];
    bit ready;
    bit return_valid;
    logic [71:0] return_data;
    logic [6:0] return_tag;
    logic [44:0] return_word;
    longint return_edges[logic [44:0]];
    longint read_edges[logic [44:0]];
    longint error_edges[logic [44:0]];
    longint reads;
    longint writes;
    longint last_read_edge;
    longint last_return_edge;
    bit write_waiting;

    function new(int number);
      port = number;
      latency_min = 16;
      latency_max = 16;
      any_order = 1'b0;
      ready_percent = 100;
      ready_period = 0;
      hold = 1'b0;
      writes_listed = 1'b0;
      reads = 0;
      writes = 0;
      reset();
    endfunction

    function void reset();
      pending.delete();
      tags.delete();
      return_valid = 1'b0;
      return_data = '0;
      ready = 1'b0;
      write_waiting = 1'b0;
    endfunction

    function void check_word(logic [24:0] word, string kind);
      if (page_slice(word[24:9]) != port[1:0])
        fail($sformatf("cache port %0d: %s of window word %h, whose page belongs to slice %0d", port, kind, word,
                       page_slice(word[24:9])));
    endfunction

    // transfers at this edge
    function void sample(bit valid, logic [125:0] data, longint edge_now);
      write_waiting = valid && data[LRQ_WR] && !ready;
      if (valid && ready) take(data, edge_now);
      if (return_valid) begin
        last_return_edge = edge_now;
        return_edges[return_word] = edge_now;
        if (return_data[71]) error_edges[return_word] = edge_now;
        tags.delete(int'(return_tag));
        return_valid = 1'b0;
      end
    endfunction

    function void take(logic [125:0] data, longint edge_now);
      logic [44:0] word;
      logic [63:0] value;
      cache_return_t entry;
      if (data[125:123] != 0) fail($sformatf("cache port %0d: reserved bits %h", port, data[125:123]));

      // write first, so that a read in the same request sees it
      if (data[LRQ_WR]) begin
        check_word(data[LRQ_WR_WORD +: 25], "write");
        word = board.cache_word(data[LRQ_WR_WORD +: 25]);
        if (writes_listed) check_listed_write(word, data[LRQ_WR_DATA +: 64]);
        memory_write(word, data[LRQ_WR_DATA +: 64]);
        writes++;
      end

      if (data[LRQ_RD]) begin
        check_word(data[LRQ_RD_WORD +: 25], "read");
        word = board.cache_word(data[LRQ_RD_WORD +: 25]);
        entry.tag = data[LRQ_RD_TAG +: 7];
        if (tags.exists(int'(entry.tag))) fail($sformatf("cache port %0d: read tag %0d already open", port, entry.tag));
        if (pending.size() >= HAZ_ENTRIES)
          fail($sformatf("cache port %0d: more than %0d reads open", port, HAZ_ENTRIES));
        if (!board.word_in_flight(word))
          fail($sformatf("cache port %0d: read of word %h with no atomic in flight", port, {word, 3'b000}));
        value = memory_read(word);
        entry.error = 1'b0;
        if (error_returns.exists(word) && error_returns[word] != 0) begin
          if (error_returns[word] > 0) error_returns[word]--;
          entry.error = 1'b1;
          value = ~value ^ 64'h0bad0bad0bad0bad;
          board.note_error_return(word);
        end
        entry.word = word;
        entry.data = value;
        entry.due_edge = edge_now + longint'($urandom_range(latency_max, latency_min));
        tags[int'(entry.tag)] = 1'b1;
        pending.push_back(entry);
        reads++;
        last_read_edge = edge_now;
        read_edges[word] = edge_now;
      end
    endfunction

    function void check_listed_write(logic [44:0] word, logic [63:0] value);
      if (!listed_writes.exists(word)) begin
        fail($sformatf("cache port %0d: write of %h to word %h, which has no result left to write", port, value,
                       {word, 3'b000}));
        return;
      end
      if (value != listed_writes[word])
        fail($sformatf("cache port %0d: write of %h to word %h, whose atomic's result is %h", port, value,
                       {word, 3'b000}, listed_writes[word]));
      listed_writes.delete(word);
    endfunction

    // outputs for the next edge
    function void drive(longint next_edge);
      int chosen;
      int due;
      chosen = -1;
      due = 0;
      foreach (pending[index]) begin
        if (pending[index].due_edge <= next_edge) begin
          due++;
          if (chosen < 0) chosen = index;
          else if (any_order && $urandom_range(due - 1) == 0) chosen = index;
          else if (!any_order && pending[index].due_edge < pending[chosen].due_edge) chosen = index;
        end
      end
      return_valid = chosen >= 0;
      if (return_valid) begin
        return_tag = pending[chosen].tag;
        return_word = pending[chosen].word;
        return_data = {pending[chosen].error, pending[chosen].tag, pending[chosen].data};
        pending.delete(chosen);
      end else begin
        return_data = {1'b0, 7'd0, 64'h5a5a5a5a5a5a5a5a};
      end
      if (ready_period > 0) ready = !hold && (next_edge % ready_period == 0);
      else ready = !hold && ($urandom_range(99) < ready_percent);
    endfunction
  endclass

endpackage
