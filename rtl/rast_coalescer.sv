// Pending increments of one bank, merged by word address until their write is issued.
module rast_coalescer #(
  parameter int DEPTH = 6
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // Increment words
  input  logic            word_valid,
  input  logic [9:0]      word_addr,
  input  logic [7:0]      word_mask,
  output logic            credit_return,

  // Bank issue port
  input  logic            read_slot,       // the end of this cycle is a read edge
  output logic            issue_valid,
  output logic [9:0]      issue_addr,
  output logic [7:0][7:0] issue_increment,
  input  logic            issue_take       // the bank samples this read at the end of this cycle
);

  localparam int IndexWidth = $clog2(DEPTH);

  typedef logic [IndexWidth-1:0] index_t;

  logic [DEPTH-1:0]           entry_valid;
  logic [DEPTH-1:0]           entry_pending;    // lanes hold increments not yet issued
  logic [DEPTH-1:0]           entry_in_flight;  // read issued, write not yet sampled
  logic [DEPTH-1:0]           entry_closing;    // write in this cycle frees the entry
  logic [DEPTH-1:0][9:0]      entry_addr;
  logic [DEPTH-1:0][7:0][7:0] entry_lanes;

  logic [DEPTH-1:0] match;
  logic [DEPTH-1:0] eligible;
  logic [DEPTH-1:0] selected;
  logic [DEPTH-1:0] allocate_here;
  logic [DEPTH-1:0] issue_here;
  logic [DEPTH-1:0] close_here;
  logic [DEPTH-1:0] write_here;
  logic             merge;
  logic             allocate;
  index_t           free_index;
  logic             free_found;
  index_t           select_index;
  index_t           last_index;
  logic [7:0][7:0]  merge_base;
  logic [7:0][7:0]  merge_sum;

  logic             first_valid;
  index_t           first_index;
  logic             second_valid;
  index_t           second_index;
  logic             close_event;

  // ARRIVAL COMPARE
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_match
    assign match[entry] = word_valid && entry_valid[entry] && !entry_closing[entry]
                       && (entry_addr[entry] == word_addr);
  end

  assign merge    = |match;
  assign allocate = word_valid && !merge;

  // Lowest free entry
  always_comb begin
    free_index = '0;
    free_found = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (!free_found && !entry_valid[entry]) begin
        free_index = index_t'(entry);
        free_found = 1'b1;
      end
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_allocate
    assign allocate_here[entry] = allocate && (free_index == index_t'(entry));
  end

  // ISSUE SELECT
  // Round robin from the entry after the last one issued, so that no entry waits behind merges
  assign eligible = entry_valid & entry_pending & ~entry_in_flight;

  always_comb begin
    logic found;
    select_index = '0;
    found        = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (!found && eligible[entry] && index_t'(entry) > last_index) begin
        select_index = index_t'(entry);
        found        = 1'b1;
      end
    end
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (!found && eligible[entry]) begin
        select_index = index_t'(entry);
        found        = 1'b1;
      end
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_issue
    assign selected[entry]   = eligible[entry] && (select_index == index_t'(entry));
    assign issue_here[entry] = issue_take && selected[entry];
  end

  always_comb begin
    issue_addr      = '0;
    issue_increment = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      issue_addr      |= entry_addr[entry] & {10{selected[entry]}};
      issue_increment |= entry_lanes[entry] & {64{selected[entry]}};
    end
  end

  assign issue_valid = |eligible;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_index <= '0;
    end else if (issue_take) begin
      last_index <= select_index;
    end
  end

  // MERGE SUM
  // Counts issued at this edge have left for the bank, so a word merging now starts a residual
  always_comb begin
    merge_base = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      merge_base |= entry_lanes[entry] & {64{match[entry] && !issue_here[entry]}};
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    assign merge_sum[lane] = (word_mask[lane] && merge_base[lane] != 8'hFF) ? merge_base[lane] + 8'd1
                                                                             : merge_base[lane];
  end

  // OPERATION TRACKING
  // The first stage holds the read sampled at the last read edge, the second the one whose write
  // is sampled at the next edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid  <= 1'b0;
      first_index  <= '0;
      second_valid <= 1'b0;
      second_index <= '0;
    end else if (read_slot) begin
      first_valid  <= issue_take;
      first_index  <= select_index;
      second_valid <= first_valid;
      second_index <= first_index;
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_track
    assign close_here[entry] = read_slot && first_valid && (first_index == index_t'(entry))
                            && !entry_pending[entry] && !match[entry];
    assign write_here[entry] = !read_slot && second_valid && (second_index == index_t'(entry));
  end

  assign close_event = |close_here;

  // ENTRY CONTROL
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_control
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[entry]     <= 1'b0;
        entry_pending[entry]   <= 1'b0;
        entry_in_flight[entry] <= 1'b0;
        entry_closing[entry]   <= 1'b0;
      end else begin
        if (allocate_here[entry]) begin
          entry_valid[entry] <= 1'b1;
        end else if (write_here[entry] && entry_closing[entry]) begin
          entry_valid[entry] <= 1'b0;
        end

        entry_pending[entry] <= allocate_here[entry] || match[entry]
                             || (entry_pending[entry] && !issue_here[entry]);

        if (issue_here[entry]) begin
          entry_in_flight[entry] <= 1'b1;
        end else if (write_here[entry]) begin
          entry_in_flight[entry] <= 1'b0;
        end

        if (close_here[entry]) begin
          entry_closing[entry] <= 1'b1;
        end else if (write_here[entry]) begin
          entry_closing[entry] <= 1'b0;
        end
      end
    end
  end

  // ENTRY DATA
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_data
    logic addr_clk;
    logic lanes_clk;

    rast_clock_gate u_addr_gate (
      .clk       (clk),
      .enable    (allocate_here[entry]),
      .scan_en   (scan_en),
      .gated_clk (addr_clk)
    );

    rast_clock_gate u_lanes_gate (
      .clk       (clk),
      .enable    (allocate_here[entry] || match[entry] || issue_here[entry]),
      .scan_en   (scan_en),
      .gated_clk (lanes_clk)
    );

    logic [9:0]      addr_q;
    logic [7:0][7:0] lanes_q;

    always_ff @(posedge addr_clk) begin
      addr_q <= word_addr;
    end

    always_ff @(posedge lanes_clk) begin
      if (issue_here[entry] && !match[entry]) begin
        lanes_q <= '0;
      end else begin
        lanes_q <= merge_sum;
      end
    end

    assign entry_addr[entry]  = addr_q;
    assign entry_lanes[entry] = lanes_q;
  end

  // CREDIT RETURN
  // A merged word returns its credit at once, an allocated one when its entry closes.
  // Both can fall in one cycle, so returns beyond one a cycle wait in a small count.
  logic [3:0] owed;
  logic [3:0] owed_total;

  assign owed_total = owed + 4'(merge) + 4'(close_event);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed          <= '0;
      credit_return <= 1'b0;
    end else begin
      owed          <= (owed_total == 4'd0) ? 4'd0 : owed_total - 4'd1;
      credit_return <= (owed_total != 4'd0);

      assert (!(allocate && !free_found))
        else $error("coalescer overflow: word with no match and no free entry");
      assert (!(issue_take && !issue_valid))
        else $error("issue taken with no eligible entry");
      assert ((match & (match - 1'b1)) == '0)
        else $error("word matches more than one entry");
      assert (owed <= 4'(DEPTH))
        else $error("owed credits above depth");
      for (int entry = 0; entry < DEPTH; entry++) begin
        assert (!(entry_closing[entry] && (entry_pending[entry] || !entry_in_flight[entry])))
          else $error("entry %0d closing with pending increments or no write", entry);
        assert (!((entry_pending[entry] || entry_in_flight[entry]) && !entry_valid[entry]))
          else $error("entry %0d busy but not valid", entry);
        for (int other = entry + 1; other < DEPTH; other++) begin
          assert (!(entry_valid[entry] && entry_valid[other] && entry_addr[entry] == entry_addr[other]))
            else $error("entries %0d and %0d hold one address", entry, other);
        end
      end
    end
  end

endmodule
