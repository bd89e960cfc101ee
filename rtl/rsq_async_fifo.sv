// Eight-entry asynchronous FIFO with Gray pointers and gated storage rows.
module rsq_async_fifo #(
  parameter int WIDTH = 17
) (
  input  logic             scan_en,

  // WRITE SIDE
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,

  // READ SIDE
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_clear,
  input  logic             read,
  output logic [WIDTH-1:0] read_data,
  output logic             empty
);

  localparam int DEPTH = 8;

  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] write_next;
  logic       full;
  logic [3:0] read_gray_sync;
  logic       push;

  logic [3:0] read_binary;
  logic [3:0] read_gray;
  logic [3:0] read_next;
  logic [3:0] write_gray_sync;

  logic [DEPTH-1:0][WIDTH-1:0] rows;

  // WRITE POINTER
  rsq_sync #(
    .WIDTH (4)
  ) u_read_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  assign full = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign push = write && !full;
  assign write_next = write_binary + 4'd1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // STORAGE
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic             row_clk;
    logic [WIDTH-1:0] data;

    rsq_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (push && write_binary[2:0] == 3'(row)),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      data <= write_data;
    end

    assign rows[row] = data;
  end

  // READ POINTER
  rsq_sync #(
    .WIDTH (4)
  ) u_write_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  assign empty = read_gray == write_gray_sync;
  assign read_next = read_binary + 4'd1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read && !empty) begin
      read_binary <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  assign read_data = rows[read_binary[2:0]];

  // Entries are dropped on overflow; at a quarter of the carrier rate this must never happen
  overflow: assert property (@(posedge write_clk) disable iff (!write_rst_n) !(write && full));

endmodule
