// MIP weight store, four macros that give four matrix rows a cycle.
module ipr_weights
  import ipr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // row writes from cmd
  input  logic                 wgt_wr_valid,
  input  logic [9:0]           wgt_wr_row,
  input  logic [63:0]          wgt_wr_data,

  // row reads from mip_mac
  input  logic                 wgt_rd_valid,
  input  logic [1:0]           wgt_rd_size_id,
  input  logic [4:0]           wgt_rd_mode,
  input  logic                 wgt_rd_transpose,
  input  logic [2:0]           wgt_rd_row,         // reduced row
  input  logic                 wgt_rd_half,        // columns 4 to 7, sizeId 2 only
  output logic [3:0][7:0][6:0] wgt_rd_data         // macro k's row, three cycles after the request
);

  // CONTROL REGISTERS

  logic [3:0]      sram_ce;
  logic [3:0]      sram_we;
  logic [3:0][7:0] sram_addr;
  logic [63:0]     sram_wdata;
  logic [3:0][63:0] sram_rdata;
  logic            read_issued;                    // read strobes are on the macro pins
  logic            read_returned;                  // read data is on the macro outputs

  // CLOCK GATES

  logic unit_enable;
  logic unit_clk;
  logic address_clk;
  logic write_clk;
  logic data_clk;

  assign unit_enable = rst | wgt_wr_valid | wgt_rd_valid | (|sram_ce) | read_returned;

  ipr_clock_gate u_unit_gate (
    .clk     (clk),
    .en      (unit_enable),
    .test_en (scan_en),
    .gclk    (unit_clk)
  );

  ipr_clock_gate u_address_gate (
    .clk     (unit_clk),
    .en      (wgt_wr_valid | wgt_rd_valid),
    .test_en (scan_en),
    .gclk    (address_clk)
  );

  ipr_clock_gate u_write_gate (
    .clk     (unit_clk),
    .en      (wgt_wr_valid),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  ipr_clock_gate u_data_gate (
    .clk     (unit_clk),
    .en      (read_returned),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  // WRITE MAPPING

  // Every set starts at word (first row of the set) / 4, so the word is the global row / 4.
  logic       write_big;                           // sizeId 2 row, reduced block 8 wide
  logic [1:0] write_macro;
  logic [7:0] write_word;

  assign write_big = wgt_wr_row[9] | (wgt_wr_row[8] & wgt_wr_row[7]);
  assign write_macro = wgt_wr_row[1:0] + (write_big ? wgt_wr_row[4:3] : wgt_wr_row[3:2]);
  assign write_word = wgt_wr_row[9:2];

  // READ MAPPING

  logic            read_big;
  logic [3:0][2:0] read_column;
  logic [3:0][3:0] read_offset;
  logic [3:0][7:0] read_word;

  assign read_big = wgt_rd_size_id == 2'd2;

  // macro k holds the row of reduced column x with (x + y) mod 4 = k, in either order
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read_column[k] = {wgt_rd_half & read_big, 2'(k - int'(wgt_rd_row[1:0]))};
      if (wgt_rd_transpose) begin
        read_offset[k] = read_big ? {read_column[k], wgt_rd_row[2]} : {2'b00, read_column[k][1:0]};
      end else begin
        read_offset[k] = read_big ? {wgt_rd_row, wgt_rd_half} : {2'b00, wgt_rd_row[1:0]};
      end
      case (wgt_rd_size_id)
        2'd0:    read_word[k] = {2'b00, wgt_rd_mode[3:0], read_offset[k][1:0]};
        2'd1:    read_word[k] = {3'b010, wgt_rd_mode[2:0], read_offset[k][1:0]};
        default: read_word[k] = {4'd6 + wgt_rd_mode[3:0], read_offset[k]};
      endcase
    end
  end

  // MACRO PINS

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      sram_ce <= '0;
      sram_we <= '0;
      read_issued <= 1'b0;
      read_returned <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        sram_ce[k] <= wgt_rd_valid | (wgt_wr_valid & (write_macro == 2'(k)));
        sram_we[k] <= wgt_wr_valid & (write_macro == 2'(k));
      end
      read_issued <= wgt_rd_valid;
      read_returned <= read_issued;
    end
  end

  always_ff @(posedge address_clk) begin
    for (int k = 0; k < 4; k++) begin
      sram_addr[k] <= wgt_wr_valid ? write_word : read_word[k];
    end
  end

  always_ff @(posedge write_clk) begin
    sram_wdata <= wgt_wr_data;
  end

  // MACROS

  ipr_sram_256x64 u_weight0 (
    .clk   (unit_clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (sram_wdata),
    .rdata (sram_rdata[0])
  );

  ipr_sram_256x64 u_weight1 (
    .clk   (unit_clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (sram_wdata),
    .rdata (sram_rdata[1])
  );

  ipr_sram_256x64 u_weight2 (
    .clk   (unit_clk),
    .ce    (sram_ce[2]),
    .we    (sram_we[2]),
    .addr  (sram_addr[2]),
    .wdata (sram_wdata),
    .rdata (sram_rdata[2])
  );

  ipr_sram_256x64 u_weight3 (
    .clk   (unit_clk),
    .ce    (sram_ce[3]),
    .we    (sram_we[3]),
    .addr  (sram_addr[3]),
    .wdata (sram_wdata),
    .rdata (sram_rdata[3])
  );

  // LANE REGISTERS

  // The macro outputs go straight into flops beside each macro, because they fan out to every multiplier of a lane.
  always_ff @(posedge data_clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 8; i++) begin
        wgt_rd_data[k][i] <= sram_rdata[k][8 * i +: 7];
      end
    end
  end

  // ASSERTIONS

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(wgt_wr_valid && wgt_rd_valid));
      assert (!wgt_wr_valid || wgt_wr_row < 10'd768);
    end
  end

endmodule
