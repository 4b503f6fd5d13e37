// One raster bank: coalescer, read-modify-write pipeline and SRAM, with the sweep's port.
module rast_bank #(
  parameter int DEPTH = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Increment words
  input  logic        word_valid,
  input  logic [9:0]  word_addr,
  input  logic [7:0]  word_mask,
  output logic        credit_return,

  // Read-and-clear port
  input  logic        clear_request,
  input  logic [9:0]  clear_addr,
  output logic        clear_grant,
  output logic [63:0] clear_data,

  output logic        init_done
);

  logic            read_slot;        // the end of this cycle is a read edge
  logic            issue_valid;
  logic [9:0]      issue_addr;
  logic [7:0][7:0] issue_increment;
  logic            issue_take;
  logic            clear_blocked;
  logic            issue_blocked;
  logic            read_start;
  logic [9:0]      read_addr;

  logic            read_valid;       // read sampled at the last read edge, write still to come
  logic            read_clear;
  logic [9:0]      read_addr_q;
  logic [7:0][7:0] increment;
  logic [7:0][7:0] dout;
  logic [7:0][7:0] sum;
  logic            write_valid;
  logic [9:0]      write_addr;

  logic            sram_enable;
  logic            sram_write;
  logic [9:0]      sram_addr;
  logic [63:0]     sram_read_data;

  // PENDING INCREMENTS
  rast_coalescer #(
    .DEPTH (DEPTH)
  ) u_coalescer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .word_valid      (word_valid),
    .word_addr       (word_addr),
    .word_mask       (word_mask),
    .credit_return   (credit_return),
    .read_slot       (read_slot),
    .issue_valid     (issue_valid),
    .issue_addr      (issue_addr),
    .issue_increment (issue_increment),
    .issue_take      (issue_take)
  );

  // SLOTS AND RASTER CLEAR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= 1'b0;
      init_done <= 1'b0;
    end else begin
      read_slot <= !read_slot;
      if (write_addr == 10'h3FF) begin
        init_done <= 1'b1;
      end
    end
  end

  // READ ISSUE
  // The read sampled at the last read edge writes back after the next edge, so its address is held off
  assign clear_blocked = read_valid && (read_addr_q == clear_addr);
  assign issue_blocked = read_valid && (read_addr_q == issue_addr);
  assign clear_grant   = clear_request && read_slot && init_done && !clear_blocked;
  assign issue_take    = issue_valid && read_slot && init_done && !clear_request && !issue_blocked;
  assign read_start    = clear_grant || issue_take;
  assign read_addr     = clear_request ? clear_addr : issue_addr;

  // SRAM PORT
  // Reads on even edges, writes on odd edges, a write on every edge while clearing after reset
  assign sram_enable = !init_done || (read_slot ? read_start : write_valid);
  assign sram_write  = !init_done || !read_slot;
  assign sram_addr   = (init_done && read_slot) ? read_addr : write_addr;

  rast_sram u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .addr       (sram_addr),
    .write_data (sum),
    .read_data  (sram_read_data)
  );

  // READ STAGE
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_clear <= 1'b0;
    end else begin
      if (read_slot) begin
        read_valid <= read_start;
        read_clear <= clear_grant;
      end

      assert (!(read_slot && read_start && read_valid && read_addr == read_addr_q))
        else $error("read issued to an address with a write in flight");
      assert (!(clear_grant && issue_take))
        else $error("clear and coalescer read in one slot");
    end
  end

  rast_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_start),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_addr_q <= read_addr;
    increment   <= issue_increment;
  end

  // DOUT CAPTURE
  logic dout_clk;

  rast_clock_gate u_dout_gate (
    .clk       (clk),
    .enable    (read_valid && !read_slot),
    .scan_en   (scan_en),
    .gated_clk (dout_clk)
  );

  always_ff @(posedge dout_clk) begin
    dout <= sram_read_data;
  end

  assign clear_data = dout;

  // WRITE STAGE
  // The gate stays open through the raster clear, which writes the zero loaded here at an address
  // that counts up, so the clear never relies on a reset reaching registers behind a closed gate
  logic write_clk;

  rast_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (!init_done || (read_valid && read_slot)),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  for (genvar lane = 0; lane < 8; lane++) begin : g_sum
    logic [8:0] total;

    assign total = {1'b0, dout[lane]} + {1'b0, increment[lane]};

    always_ff @(posedge write_clk) begin
      if (read_clear || !init_done) begin
        sum[lane] <= '0;
      end else begin
        sum[lane] <= total[8] ? 8'hFF : total[7:0];
      end
    end
  end

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= '0;
    end else if (!init_done) begin
      write_addr <= write_addr + 10'd1;
    end else begin
      write_addr <= read_addr_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if (read_slot) begin
      write_valid <= read_valid;
    end
  end

endmodule
