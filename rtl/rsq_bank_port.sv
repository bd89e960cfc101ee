// Bank port: write buffer, SRAM input stage and read capture at the macro pins.
module rsq_bank_port
  import rsq_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // CHANNEL BUS
  input  logic                bus_valid,
  input  logic [2:0]          bus_bank,
  input  logic [ROW_BITS-1:0] bus_row,
  input  logic [63:0]         bus_data,
  input  logic [1:0]          bus_lane,

  // READ REQUEST
  input  logic                rd_valid,
  input  logic [ROW_BITS-1:0] rd_row,

  output logic                buffer_full,
  output logic [LANES-1:0]    pending_lane_mask,
  output logic [63:0]         read_data,
  output logic                read_valid
);

  // WRITE BUFFER
  logic                buffer_load;
  logic                buffer_clk;
  logic [ROW_BITS-1:0] buffer_row;
  logic [63:0]         buffer_data;
  logic [1:0]          buffer_lane;

  assign buffer_load = bus_valid && bus_bank == 3'(BANK);

  rsq_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_load),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_row  <= bus_row;
    buffer_data <= bus_data;
    buffer_lane <= bus_lane;
  end

  // A read takes the SRAM first. A word that meets no read goes on to the SRAM input stage in the
  // cycle after it arrives, so the buffer counts as full only while reads hold a word back.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full <= 1'b0;
    end else begin
      buffer_full <= rd_valid && (buffer_full || buffer_load);
    end
  end

  // SRAM INPUT STAGE
  logic                sram_enable;
  logic                sram_write;
  logic [ROW_BITS-1:0] sram_address;
  logic [63:0]         sram_read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write  <= 1'b0;
    end else begin
      sram_enable <= rd_valid || buffer_full || buffer_load;
      sram_write  <= !rd_valid && (buffer_full || buffer_load);
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      sram_address <= rd_row;
    end else if (buffer_full) begin
      sram_address <= buffer_row;
    end else begin
      sram_address <= bus_row;
    end
  end

  // The buffer drives A_DIN directly. The grant rule keeps it from reloading before the edge that
  // writes its word, so it needs no second data register.
  rsq_sram_1024x64 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (buffer_data),
    .read_data  (sram_read_data)
  );

  assign pending_lane_mask = (buffer_full || sram_write) ? LANES'(1) << buffer_lane : '0;

  // READ CAPTURE
  logic        capture_enable;
  logic        capture_clk;
  logic [63:0] capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= 1'b0;
      read_valid     <= 1'b0;
    end else begin
      capture_enable <= sram_enable && !sram_write;
      read_valid     <= capture_enable;
    end
  end

  rsq_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= sram_read_data;
  end

  assign read_data = capture & {64{read_valid}};

  // Buffer loads only while empty and with no write in the input stage
  assert property (@(posedge clk) disable iff (!rst_n) !(buffer_load && (buffer_full || sram_write)));

endmodule
