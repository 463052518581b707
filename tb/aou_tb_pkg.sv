`timescale 1ns/1ps

package aou_tb_pkg;

  import aou_pkg::*;
  import aou_ref_pkg::*;

  // run state
  int errors = 0;
  longint edge_number = 0;
  real period_ns = 1.0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("ERROR %t edge %0d: %s", $realtime, edge_number, message);
    if (errors == 30) $display("ERROR further errors are counted only");
  endfunction

  // memory shared by the cache ports and the host
  logic [63:0] memory [logic [44:0]];

  function automatic logic [63:0] memory_read(logic [44:0] word);
    if (!memory.exists(word)) return initial_value(word);
    return memory[word];
  endfunction

  function automatic void memory_write(logic [44:0] word, logic [63:0] value);
    memory[word] = value;
  endfunction

  typedef struct {
    longint serial;
    int port;
    logic [8:0] id;
    logic [2:0] stream;
    logic [3:0] opcode;
    logic [47:0] address;
    logic [63:0] operand;
    logic [63:0] compare;
    longint accept_edge;
    int path;
    bit request_error;
    bit forwarded;
  } atomic_t;

  typedef struct {
    longint serial;
    int port;
    longint accept_edge;
    logic [1:0] status;
    logic [63:0] old_value;
  } answer_t;

  class scoreboard;
    atomic_t open[int];
    order_model order;
    int inflight[logic [44:0]];
    int error_events[logic [44:0]];
    int data_errors[logic [44:0]];
    bit error_open[logic [44:0]];
    logic [19:0] word_base[logic [24:0]];
    longint next_serial;
    longint accepted;
    longint answered;
    longint response_edges[$];
    longint word_response_edge[logic [44:0]];

    // answers of chosen words, kept for a directed check
    bit kept_words[logic [44:0]];
    answer_t kept_answers[logic [44:0]][$];

    // bias and window as the reference sees them
    bit device_page[logic [15:0]];
    logic [19:0] window_base;
    bit update_open;

    function new();
      order = new();
      next_serial = 0;
      accepted = 0;
      answered = 0;
      window_base = 20'd0;
      update_open = 1'b0;
    endfunction

    function int expected_path(logic [47:0] address);
      if (update_open) return PATH_EITHER;
      if (!in_window(address, window_base)) return PATH_HOST;
      if (device_page.exists(page_of(address)) && device_page[page_of(address)]) return PATH_DEVICE;
      return PATH_HOST;
    endfunction

    function void accept(int port, logic [191:0] data, longint accept_edge);
      atomic_t atomic;
      chain_entry_t entry;
      int key;
      atomic.serial = next_serial++;
      atomic.port = port;
      atomic.opcode = data[FRQ_OPCODE +: 4];
      atomic.stream = data[FRQ_STREAM +: 3];
      atomic.id = data[FRQ_ID +: 9];
      atomic.address = data[FRQ_ADDR +: 48];
      atomic.operand = data[FRQ_OPERAND +: 64];
      atomic.compare = data[FRQ_COMPARE +: 64];
      atomic.accept_edge = accept_edge;
      atomic.request_error = request_error(atomic.opcode, atomic.address);
      atomic.path = expected_path(atomic.address);
      atomic.forwarded = 1'b0;
      key = port * 512 + int'(atomic.id);
      if (open.exists(key)) fail($sformatf("bench reused id %0d on port %0d", atomic.id, port));
      open[key] = atomic;
      accepted++;
      if (atomic.request_error) return;
      if (atomic.path != PATH_HOST) word_base[atomic.address[27:3]] = atomic.address[47:28];
      if (!inflight.exists(atomic.address[47:3])) inflight[atomic.address[47:3]] = 0;
      inflight[atomic.address[47:3]]++;
      entry.serial = atomic.serial;
      entry.group = int'(atomic.stream) * 4 + port;
      entry.opcode = atomic.opcode;
      entry.operand = atomic.operand;
      entry.compare = atomic.compare;
      entry.answered = 1'b0;
      entry.old_value = 64'd0;
      order.accept(atomic.address[47:3], entry);
    endfunction

    // window word to full word, by the base its atomics used
    function logic [44:0] cache_word(logic [24:0] window_word);
      if (word_base.exists(window_word)) return {word_base[window_word], window_word};
      return {window_base, window_word};
    endfunction

    function bit word_in_flight(logic [44:0] word);
      return inflight.exists(word) && inflight[word] > 0;
    endfunction

    // oldest matching atomic sent to the host
    function void forwarded(logic [3:0] opcode, logic [47:0] address, logic [63:0] operand,
                            logic [63:0] compare);
      int chosen;
      longint oldest;
      chosen = -1;
      oldest = 0;
      foreach (open[key]) begin
        if (!open[key].forwarded && !open[key].request_error && open[key].opcode == opcode &&
            open[key].address == address && open[key].operand == operand &&
            (opcode != OP_CAS || open[key].compare == compare)) begin
          if (chosen < 0 || open[key].serial < oldest) begin
            chosen = key;
            oldest = open[key].serial;
          end
        end
      end
      if (chosen < 0) begin
        fail($sformatf("D2H atomic opcode %0d address %h operand %h matches no open request", opcode, address,
                       operand));
        return;
      end
      if (open[chosen].path == PATH_DEVICE)
        fail($sformatf("device-bias atomic port %0d id %0d address %h was sent to the host", open[chosen].port,
                       open[chosen].id, address));
      open[chosen].forwarded = 1'b1;
    endfunction

    function void respond(int port, logic [95:0] data, longint response_edge);
      atomic_t atomic;
      logic [8:0] id;
      logic [1:0] status;
      logic [44:0] word;
      int key;
      id = data[FRS_ID +: 9];
      status = data[FRS_STATUS +: 2];
      key = port * 512 + int'(id);
      if (!open.exists(key)) begin
        fail($sformatf("response on port %0d with id %0d matches no open request", port, id));
        return;
      end
      atomic = open[key];
      open.delete(key);
      answered++;
      response_edges.push_back(response_edge);
      word = atomic.address[47:3];
      word_response_edge[word] = response_edge;
      if (data[FRS_STREAM +: 3] != atomic.stream || data[FRS_OPCODE +: 4] != atomic.opcode)
        fail($sformatf("response port %0d id %0d: stream %0d opcode %0d, request had %0d and %0d", port, id,
                       data[FRS_STREAM +: 3], data[FRS_OPCODE +: 4], atomic.stream, atomic.opcode));
      if (data[95:82] != 0) fail($sformatf("response port %0d id %0d: reserved bits %h", port, id, data[95:82]));

      if (atomic.request_error) begin
        if (status != ST_REQUEST_ERROR || data[63:0] != 0)
          fail($sformatf("port %0d id %0d opcode %0d address %h: status %0d data %h, expected REQUEST_ERROR", port,
                         id, atomic.opcode, atomic.address, status, data[63:0]));
        return;
      end
      inflight[word]--;

      if (kept_words.exists(word)) begin
        answer_t answer;
        answer.serial = atomic.serial;
        answer.port = port;
        answer.accept_edge = atomic.accept_edge;
        answer.status = status;
        answer.old_value = data[63:0];
        kept_answers[word].push_back(answer);
      end

      if (status == ST_REQUEST_ERROR || status == 2'd3)
        fail($sformatf("port %0d id %0d address %h: status %0d on a valid request", port, id, atomic.address,
                       status));
      if (atomic.path == PATH_DEVICE && atomic.forwarded)
        fail($sformatf("port %0d id %0d address %h: device bias, but answered by the host", port, id,
                       atomic.address));
      if (atomic.path == PATH_HOST && !atomic.forwarded)
        fail($sformatf("port %0d id %0d address %h: host bias, but executed in the unit", port, id,
                       atomic.address));

      if (status == ST_DATA_ERROR) begin
        if (data[63:0] != 0) fail($sformatf("port %0d id %0d: DATA_ERROR with data %h", port, id, data[63:0]));
        if (!error_open.exists(word))
          fail($sformatf("port %0d id %0d address %h: DATA_ERROR with no error return since the word was last idle",
                         port, id, atomic.address));
        if (!data_errors.exists(word)) data_errors[word] = 0;
        data_errors[word]++;
        order.cancel(word, atomic.serial);
      end else if (status == ST_OK) begin
        void'(order.answer(word, atomic.serial, data[63:0]));
      end

      // a quiet word must have a complete chain
      if (inflight[word] == 0 && order.chain(word).pending.size() != 0) begin
        word_chain chain;
        chain = order.chain(word);
        fail($sformatf("word %h: no order of its atomics explains the responses (value %h)", {word, 3'b000},
                       chain.value));
        foreach (chain.pending[index])
          $display("  serial %0d group %0d opcode %0d operand %h compare %h answered %0d old %h",
                   chain.pending[index].serial, chain.pending[index].group, chain.pending[index].opcode,
                   chain.pending[index].operand, chain.pending[index].compare, chain.pending[index].answered,
                   chain.pending[index].old_value);
        order.restart(word, memory_read(word));
      end

      // an error fill lasts only while its hazard entry has holders, all of them open, so a word with
      // nothing open gives no DATA_ERROR before its next error return
      if (inflight[word] == 0) error_open.delete(word);
    endfunction

    function void note_error_return(logic [44:0] word);
      if (!error_events.exists(word)) error_events[word] = 0;
      error_events[word]++;
      error_open[word] = 1'b1;
    endfunction

    // atomics in flight end at a core reset
    function int core_reset();
      int lost_results;
      lost_results = 0;
      open.delete();
      inflight.delete();
      error_open.delete();
      foreach (order.chains[word]) begin
        if (order.chains[word].pending.size() == 0 && order.chains[word].value != memory_read(word))
          lost_results++;
        order.restart(word, memory_read(word));
      end
      device_page.delete();
      window_base = 20'd0;
      update_open = 1'b0;
      return lost_results;
    endfunction

    function int check_memory();
      int mismatches;
      mismatches = 0;
      foreach (order.chains[word]) begin
        if (order.chains[word].pending.size() != 0) begin
          fail($sformatf("word %h: %0d atomics never placed in order", {word, 3'b000},
                         order.chains[word].pending.size()));
          mismatches++;
        end else if (order.chains[word].value != memory_read(word)) begin
          mismatches++;
          fail($sformatf("word %h: memory %h, reference %h", {word, 3'b000}, memory_read(word),
                         order.chains[word].value));
        end
      end
      foreach (error_events[word]) begin
        if (!data_errors.exists(word))
          fail($sformatf("word %h: error return gave no DATA_ERROR response", {word, 3'b000}));
      end
      return mismatches;
    endfunction

    function int count_responses(longint first_edge, longint last_edge);
      int count;
      count = 0;
      foreach (response_edges[index])
        if (response_edges[index] >= first_edge && response_edges[index] < last_edge) count++;
      return count;
    endfunction
  endclass

  scoreboard board;

endpackage
