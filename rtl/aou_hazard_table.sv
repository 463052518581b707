module aou_hazard_table
  import aou_pkg::*;
  import aou_slice_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [OFFSET_W-1:0]     match_word,
  output logic [HAZ_ENTRIES-1:0]  match_hits,
  output logic [HAZ_ENTRIES-1:0]  entry_freed,

  output logic                    alloc_ready,
  output logic [HAZ_ENTRIES-1:0]  alloc_entry,
  output logic [ROW_W-1:0]        alloc_row,
  output logic [HAZ_ENTRIES-1:0]  entry_select,
  input  logic                    alloc_valid,
  input  logic [OFFSET_W-1:0]     alloc_word,
  input  logic                    join_valid,
  input  logic [HAZ_ENTRIES-1:0]  join_entry,

  input  logic                    fill_valid,
  input  logic [ROW_W-1:0]        fill_row,
  input  logic                    fill_error,

  input  logic                    issue_release,
  input  logic [HAZ_ENTRIES-1:0]  issue_entry,
  input  logic                    issue_write,

  output logic [HAZ_ENTRIES-1:0]  entry_ready,
  output logic [HAZ_ENTRIES-1:0]  entry_error,
  output logic [HAZ_ENTRIES-1:0]  entry_held,

  output logic                    empty
);

  logic [HAZ_ENTRIES-1:0] entry_valid;
  logic [HAZ_ENTRIES-1:0] entry_tail;
  logic [HOLDER_W-1:0]    entry_holders [HAZ_ENTRIES];

  for (genvar entry = 0; entry < HAZ_ENTRIES; entry++) begin : g_entry
    logic allocated;
    logic joined;
    logic released;
    logic last;
    logic filled;
    logic gated_clk;
    logic [OFFSET_W-1:0] word;

    assign allocated = alloc_valid && alloc_entry[entry];
    assign joined = join_valid && join_entry[entry];
    assign released = issue_release && issue_entry[entry];
    assign filled = fill_valid && fill_row[ROW_W-1:1] == ENTRY_W'(entry);
    assign last = released && !joined && entry_holders[entry] == HOLDER_W'(1);

    // a last holder that writes keeps the entry one more cycle, so that no new read of the word enters
    // egress before its write
    assign entry_freed[entry] = entry_valid[entry] && ((last && !issue_write) || (entry_tail[entry] && !joined));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[entry] <= 1'b0;
        entry_tail[entry] <= 1'b0;
        entry_holders[entry] <= '0;
        entry_ready[entry] <= 1'b0;
        entry_error[entry] <= 1'b0;
        entry_select[entry] <= 1'b0;
      end else if (allocated) begin
        entry_valid[entry] <= 1'b1;
        entry_tail[entry] <= 1'b0;
        entry_holders[entry] <= HOLDER_W'(1);
        entry_ready[entry] <= 1'b0;
        entry_error[entry] <= 1'b0;
        entry_select[entry] <= !entry_select[entry];
      end else begin
        if (entry_freed[entry]) begin
          entry_valid[entry] <= 1'b0;
        end
        entry_tail[entry] <= last && issue_write;
        entry_holders[entry] <= entry_holders[entry] + HOLDER_W'(joined) - HOLDER_W'(released);
        if (filled) begin
          entry_ready[entry] <= 1'b1;
          entry_error[entry] <= fill_error;
        end
      end
    end

    aou_clock_gate u_word_gate (
      .clk(clk),
      .enable(allocated),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= alloc_word;
    end

    assign match_hits[entry] = entry_valid[entry] && word == match_word;
    assign entry_held[entry] = entry_holders[entry] != '0;
  end

  // next free entry, one cycle behind the frees
  function automatic logic [HAZ_ENTRIES-1:0] first_free(input logic [HAZ_ENTRIES-1:0] busy);
    logic [HAZ_ENTRIES-1:0] free;
    free = ~busy;
    return free & (~free + 1'b1);
  endfunction

  logic [HAZ_ENTRIES-1:0] pick_idle;
  logic [HAZ_ENTRIES-1:0] pick_after_alloc;
  logic [HAZ_ENTRIES-1:0] pick_next;
  logic [ENTRY_W-1:0]     pick_index;
  logic                   pick_select;

  assign pick_idle = first_free(entry_valid);
  assign pick_after_alloc = first_free(entry_valid | alloc_entry);
  assign pick_next = alloc_valid ? pick_after_alloc : pick_idle;

  always_comb begin
    pick_index = '0;
    pick_select = 1'b0;
    for (int entry = 0; entry < HAZ_ENTRIES; entry++) begin
      if (pick_next[entry]) begin
        pick_index = pick_index | ENTRY_W'(entry);
        pick_select = pick_select | !entry_select[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ready <= 1'b0;
      alloc_entry <= '0;
      alloc_row <= '0;
    end else begin
      alloc_ready <= pick_next != '0;
      alloc_entry <= pick_next;
      alloc_row <= {pick_index, pick_select};
    end
  end

  assign empty = entry_valid == '0;

endmodule
