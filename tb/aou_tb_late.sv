`timescale 1ns/1ps

// Late resolution of synchronizer first stages, for the late-resolution runs
// only. A first stage that sees a changed input keeps its old value for one
// more edge, at random per changed bit, and takes the change at the next edge.
// The stage is held by a force that starts just after the edge, once the
// second stage has sampled, and ends before the next edge.
//
// +late_resolution=1, the default, lets a bit resolve late only where it can
// be metastable: a register crossing bit that changed within the 500 ps bound
// of the constraints before the edge, and any change of a reset pin, which is
// asynchronous. +late_resolution=2 lets every changed bit resolve late, as if
// the crossing paths had no bound, and 0 turns the stage off.

module aou_tb_late_stage #(
  parameter int WIDTH = 1
) (
  input logic clk,
  input logic [WIDTH-1:0] d,
  input logic [WIDTH-1:0] stage,
  output logic [WIDTH-1:0] held_value,
  output logic hold
);

  import aou_tb_sync_pkg::*;

  string crossing;
  int mode = 1;
  realtime bound = 0.0;
  logic [WIDTH-1:0] delayed = '0;
  logic [WIDTH-1:0] changed;
  logic [WIDTH-1:0] eligible;
  logic [WIDTH-1:0] late;
  logic [WIDTH-1:0] last_d = '0;
  realtime changed_at [WIDTH];
  logic [31:0] state;

  initial begin
    string path;
    int seed;
    int setting;

    hold = 1'b0;
    held_value = '0;
    path = $sformatf("%m");
    crossing = "";
    if (path.len() > 0) begin
      if (has_part(path, "u_core_reset.")) crossing = "core_reset";
      else if (has_part(path, "u_ahb_reset.")) crossing = "fabric_reset";
      else if (has_part(path, "u_core_reset_sync.")) crossing = "core_up";
      else if (has_part(path, "u_ahb_reset_sync.")) crossing = "ahb_up";
      else if (has_part(path, "u_request_sync.")) crossing = "request";
      else if (has_part(path, "u_reply_sync.")) crossing = "reply";
    end
    if (crossing == "") $error("late stage at %s belongs to no known crossing", path);

    // register crossing paths are bounded, reset pins are not
    if (crossing == "core_reset" || crossing == "fabric_reset") bound = 0.0;
    else bound = CROSSING_BOUND_NS;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("late_resolution=%d", setting)) mode = setting;
    if (mode < 0 || mode > 2) $error("+late_resolution=%0d: 0 turns the late stage off, 1 bounds it, 2 lets every change resolve late", mode);
    foreach (changed_at[bit_index]) changed_at[bit_index] = -1.0e9;
    state = 32'h9e3779b9 ^ (32'(seed) * 32'h85ebca6b) ^ name_hash(crossing);
    if (state == 0) state = 32'h1;
    late_present = 1'b1;
    late_on = mode != 0;
    late_mode = mode;
  end

  // time of each bit's latest change
  always @(d) begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++)
      if (d[bit_index] !== last_d[bit_index]) changed_at[bit_index] = $realtime;
    last_d = d;
  end

  function automatic bit has_part(string path, string part);
    for (int index = 0; index + part.len() <= path.len(); index++)
      if (path.substr(index, index + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [31:0] name_hash(string name);
    logic [31:0] hash;
    hash = 32'h811c9dc5;
    for (int index = 0; index < name.len(); index++) hash = (hash ^ 32'(name[index])) * 32'h01000193;
    return hash;
  endfunction

  // xorshift, one word per 32 bits of the stage
  function automatic logic [WIDTH-1:0] random_bits();
    logic [WIDTH-1:0] bits;
    for (int base = 0; base < WIDTH; base += 32) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      for (int bit_index = 0; bit_index < 32 && base + bit_index < WIDTH; bit_index++)
        bits[base + bit_index] = state[bit_index];
    end
    return bits;
  endfunction

  always @(posedge clk) begin
    logic [WIDTH-1:0] old_value;

    // the stage still holds its old value here, its new one is not yet written
    old_value = stage;
    changed = (d ^ stage) & ~delayed;
    late = '0;
    eligible = '0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++)
      eligible[bit_index] = mode == 2 || bound == 0.0 || $realtime - changed_at[bit_index] <= bound;
    eligible &= changed;
    if (mode != 0 && eligible != 0) begin
      case (resolve_of(crossing))
        RESOLVE_EARLY: late = '0;
        RESOLVE_LATE: late = eligible;
        RESOLVE_MASK: late = eligible & WIDTH'(late_bits[crossing]);
        default: late = eligible & random_bits();
      endcase
    end
    if (changed != 0) begin
      first_cycle[crossing] = (first_cycle.exists(crossing) ? first_cycle[crossing] : 0) + $countones(changed & ~late);
      one_late[crossing] = (one_late.exists(crossing) ? one_late[crossing] : 0) + $countones(late);
      changes[crossing] = (changes.exists(crossing) ? changes[crossing] : 0) + 1;
      note_change(crossing, $realtime, late != 0, eligible != 0);
      note_edge(crossing, $realtime, 64'(changed), 64'(late), WIDTH);
    end
    delayed = late;

    if (late != 0) begin
      #0.001;
      held_value = (stage & ~late) | (old_value & late);
      hold = 1'b1;
      #0.1;
      hold = 1'b0;
    end
  end

endmodule

// the stage of each synchronizer bit is forced from its own module, since a
// force needs the variable's own scope
module aou_tb_late_sync #(
  parameter int WIDTH = 1
) (
  input logic clk,
  input logic [WIDTH-1:0] d,
  input logic [WIDTH-1:0] stage
);

  logic [WIDTH-1:0] held_value;
  logic hold;

  aou_tb_late_stage #(
    .WIDTH(WIDTH)
  ) u_stage (
    .clk(clk),
    .d(d),
    .stage(stage),
    .held_value(held_value),
    .hold(hold)
  );

  always @(hold) begin
    if (hold) force aou_sync.first_stage = held_value;
    else release aou_sync.first_stage;
  end

endmodule

module aou_tb_late_reset (
  input logic clk,
  input logic d,
  input logic stage
);

  logic held_value;
  logic hold;

  aou_tb_late_stage #(
    .WIDTH(1)
  ) u_stage (
    .clk(clk),
    .d(d),
    .stage(stage),
    .held_value(held_value),
    .hold(hold)
  );

  always @(hold) begin
    if (hold) force aou_reset_sync.sync_meta = held_value;
    else release aou_reset_sync.sync_meta;
  end

endmodule

bind aou_sync aou_tb_late_sync #(.WIDTH(WIDTH)) u_late (.clk(clk), .d(d), .stage(first_stage));
bind aou_reset_sync aou_tb_late_reset u_late (.clk(clk), .d(rst_n_in), .stage(sync_meta));
