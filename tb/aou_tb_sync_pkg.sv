`timescale 1ns/1ps

// Resolution of the synchronizer first stages. The design's bench never
// reaches inside the design, so the stage that delays a change is compiled in
// only by the late-resolution runs (tb/aou_tb_late.sv). Without it every
// change resolves at its first edge and these tables stay empty.
package aou_tb_sync_pkg;

  typedef enum int {
    RESOLVE_RANDOM,
    RESOLVE_EARLY,
    RESOLVE_LATE,
    RESOLVE_MASK
  } resolve_t;

  // crossings, by the name of their first stage
  localparam string CROSSINGS [6] = '{"core_reset", "fabric_reset", "core_up", "ahb_up", "request", "reply"};

  // max delay of the register crossing paths in the constraints
  localparam realtime CROSSING_BOUND_NS = 0.5;

  // set by the late stage at time zero
  bit late_present = 1'b0;
  bit late_on = 1'b0;
  int late_mode = 0;

  // what the next changes of a crossing do; RESOLVE_MASK delays the bits of late_bits
  resolve_t resolve [string];
  logic [63:0] late_bits [string];

  // counts of changed bits
  longint first_cycle [string];
  longint one_late [string];

  // the latest change of each crossing: when its first stage first saw it,
  // whether any of its bits could resolve late and whether one did
  longint changes [string];
  realtime change_time [string];
  bit change_eligible [string];
  bit change_late [string];

  // The change before the latest one. A reader at the edge after a change may run before or after the
  // stage at that edge, and finds its record in one of the two.
  realtime previous_time [string];
  bit previous_late [string];

  // edges at which a crossing's toggle, its top bit, was held one edge late, and edges at which it took a
  // change at its first edge while a bit that changed with it was held
  longint toggle_late [string];
  longint toggle_ahead [string];

  // edges at which the reply toggle took a change at its first edge while core_up held one
  longint reply_ahead_of_core_up = 0;
  realtime toggle_first_time [string];
  realtime held_time [string];

  function automatic void note_edge(string crossing, realtime now, logic [63:0] changed, logic [63:0] late,
                                    int width);
    bit toggle_first;
    toggle_first = changed[width - 1] && !late[width - 1];
    if (late[width - 1]) toggle_late[crossing] = count_of(toggle_late, crossing) + 1;
    if (toggle_first && late != 0) toggle_ahead[crossing] = count_of(toggle_ahead, crossing) + 1;
    if (toggle_first) toggle_first_time[crossing] = now;
    if (late != 0) held_time[crossing] = now;

    // both stages run at the same hclk edge in either order, so the second one counts the pair
    if ((crossing == "reply" && toggle_first && held_time.exists("core_up") && held_time["core_up"] == now)
        || (crossing == "core_up" && late != 0 && toggle_first_time.exists("reply")
            && toggle_first_time["reply"] == now))
      reply_ahead_of_core_up++;
  endfunction

  function automatic longint count_of(longint counts [string], string crossing);
    return counts.exists(crossing) ? counts[crossing] : 0;
  endfunction

  function automatic void set_resolve(string crossing, resolve_t mode, logic [63:0] bits = '0);
    resolve[crossing] = mode;
    late_bits[crossing] = bits;
  endfunction

  function automatic resolve_t resolve_of(string crossing);
    return resolve.exists(crossing) ? resolve[crossing] : RESOLVE_RANDOM;
  endfunction

  function automatic void note_change(string crossing, realtime now, bit late, bit eligible);
    if (change_time.exists(crossing)) begin
      previous_time[crossing] = change_time[crossing];
      previous_late[crossing] = change_late[crossing];
    end
    change_time[crossing] = now;
    change_late[crossing] = late;
    change_eligible[crossing] = eligible;
  endfunction

  // the record of the change that the first stage saw at edge_time, if it is one of the last two
  function automatic bit record_at(string crossing, realtime edge_time, output bit late);
    late = 1'b0;
    if (change_time.exists(crossing) && same_edge(change_time[crossing], edge_time)) begin
      late = change_late[crossing];
      return 1'b1;
    end
    if (previous_time.exists(crossing) && same_edge(previous_time[crossing], edge_time)) begin
      late = previous_late[crossing];
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit same_edge(realtime first, realtime second);
    return first > second - 0.0005 && first < second + 0.0005;
  endfunction

  function automatic bit last_change_late(string crossing);
    return change_late.exists(crossing) ? change_late[crossing] : 1'b0;
  endfunction

  function automatic void report_counts();
    if (!late_present) return;
    foreach (CROSSINGS[index]) begin
      string name;
      name = CROSSINGS[index];
      $display("crossing %-12s %0d changes resolved at the first edge, %0d one edge late", name,
               first_cycle.exists(name) ? first_cycle[name] : 0, one_late.exists(name) ? one_late[name] : 0);
    end
  endfunction

endpackage
