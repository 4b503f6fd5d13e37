// Span expander: one row-mask word per bank for each column span, sent against per-bank credits.
module rast_span_expander #(
  parameter int DEPTH = 6
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            span_valid,
  output logic            span_ready,
  input  logic [8:0]      span_column,
  input  logic [6:0]      span_lo,
  input  logic [6:0]      span_hi,
  output logic [7:0]      word_valid,
  output logic [7:0][9:0] word_addr,
  output logic [7:0][7:0] word_mask,
  input  logic [7:0]      credit_return,
  output logic [7:0][3:0] credit_count
);

  logic [3:0]      group_lo;
  logic [3:0]      group_hi;
  logic [7:0]      lo_mask;
  logic [7:0]      hi_mask;
  logic [15:0]     covered;         // row groups touched by the span
  logic [7:0]      low_covered;
  logic [7:0]      high_covered;
  logic [7:0]      needed;          // banks that get a word in this cycle
  logic [7:0]      has_credit;
  logic [7:0]      bank_send;
  logic [7:0]      use_high;
  logic [7:0][7:0] mask;
  logic            second_needed;
  logic            second_half;     // first cycle of a two-cycle span sent
  logic            send_ok;
  logic            send;

  // SPAN DECODE
  assign group_lo = span_lo[6:3];
  assign group_hi = span_hi[6:3];
  assign lo_mask  = 8'hFF << span_lo[2:0];
  assign hi_mask  = 8'hFF >> (~span_hi[2:0]);
  assign covered  = (16'hFFFF << group_lo) & (16'hFFFF >> (~group_hi));

  assign low_covered  = covered[7:0];
  assign high_covered = covered[15:8];

  // Bank b holds groups b and b + 8, and the lower one is sent first
  for (genvar bank = 0; bank < 8; bank++) begin : g_decode
    logic [3:0] word_group;

    assign use_high[bank] = second_half || !low_covered[bank];
    assign word_group     = {use_high[bank], 3'(bank)};

    assign needed[bank] = second_half ? (low_covered[bank] && high_covered[bank])
                                      : (low_covered[bank] || high_covered[bank]);

    assign mask[bank] = ((word_group == group_lo) ? lo_mask : 8'hFF)
                      & ((word_group == group_hi) ? hi_mask : 8'hFF);

    assign has_credit[bank] = (credit_count[bank] != 4'd0);
  end

  // SEND DECISION
  assign second_needed = |(low_covered & high_covered);
  assign send_ok       = &(~needed | has_credit);
  assign send          = span_valid && send_ok;
  assign bank_send     = needed & {8{send}};
  assign span_ready    = send_ok && (second_half || !second_needed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_half <= 1'b0;
    end else if (send) begin
      second_half <= !second_half && second_needed;
    end
  end

  // WORD REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= '0;
    end else begin
      word_valid <= bank_send;
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_word
    logic gated_clk;

    rast_clock_gate u_gate (
      .clk       (clk),
      .enable    (bank_send[bank]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic [9:0] addr_q;
    logic [7:0] mask_q;

    always_ff @(posedge gated_clk) begin
      addr_q <= {span_column, use_high[bank]};
      mask_q <= mask[bank];
    end

    assign word_addr[bank] = addr_q;
    assign word_mask[bank] = mask_q;
  end

  // CREDIT COUNTERS
  for (genvar bank = 0; bank < 8; bank++) begin : g_credit
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit_count[bank] <= 4'(DEPTH);
      end else begin
        if (bank_send[bank] != credit_return[bank]) begin
          credit_count[bank] <= bank_send[bank] ? credit_count[bank] - 4'd1
                                                : credit_count[bank] + 4'd1;
        end

        assert (credit_count[bank] <= 4'(DEPTH))
          else $error("bank %0d credit count above depth", bank);
        assert (!(credit_return[bank] && !bank_send[bank] && credit_count[bank] == 4'(DEPTH)))
          else $error("bank %0d credit returned beyond depth", bank);
        assert (!(bank_send[bank] && credit_count[bank] == 4'd0))
          else $error("bank %0d word sent without credit", bank);
      end
    end
  end

endmodule
