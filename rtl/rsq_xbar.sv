// Write crossbar from the lanes to the two bank channels, read routing and read-bus merge.
module rsq_xbar
  import rsq_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // LANE WRITES
  input  logic [LANES-1:0]               wr_valid,
  input  logic [LANES-1:0][2:0]          wr_bank,
  input  logic [LANES-1:0][ROW_BITS-1:0] wr_row,
  input  logic [LANES-1:0][63:0]         wr_data,
  output logic [LANES-1:0]               wr_ready,
  output logic [LANES-1:0]               writes_pending,

  // CHANNEL BUS REGISTERS (INDEX 0 IS CHANNEL A)
  output logic [1:0]                     bus_valid,
  output logic [1:0][2:0]                bus_bank,
  output logic [1:0][ROW_BITS-1:0]       bus_row,
  output logic [1:0][63:0]               bus_data,
  output logic [1:0][1:0]                bus_lane,

  // BANK PORTS
  input  logic [BANKS-1:0]               bank_buffer_full,
  input  logic [BANKS-1:0][LANES-1:0]    bank_pending_lane_mask,
  input  logic [BANKS-1:0][63:0]         bank_read_data,
  input  logic [BANKS-1:0]               bank_read_valid,
  output logic [BANKS-1:0]               bank_rd_valid,
  output logic [ROW_BITS-1:0]            bank_rd_row,

  // EGRESS READS
  input  logic                           rd_valid,
  input  logic [2:0]                     rd_bank,
  input  logic [ROW_BITS-1:0]            rd_row,
  output logic [63:0]                    rd_data,
  output logic                           rd_data_valid
);

  localparam int CHANNELS = 2;

  // BANK AVAILABILITY
  logic [BANKS-1:0] bank_blocked;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank < CHANNEL_A_BANKS) begin
        bank_blocked[bank] = bank_buffer_full[bank] || (bus_valid[0] && bus_bank[0] == 3'(bank));
      end else begin
        bank_blocked[bank] = bank_buffer_full[bank] || (bus_valid[1] && bus_bank[1] == 3'(bank));
      end
    end
  end

  // CHANNEL REQUESTS
  logic [CHANNELS-1:0][LANES-1:0] request;
  logic [CHANNELS-1:0][LANES-1:0] grant;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      request[0][lane] = wr_valid[lane] && !bank_blocked[wr_bank[lane]] && (wr_bank[lane] < 3'(CHANNEL_A_BANKS));
      request[1][lane] = wr_valid[lane] && !bank_blocked[wr_bank[lane]] && (wr_bank[lane] >= 3'(CHANNEL_A_BANKS));
    end
  end

  assign wr_ready = grant[0] | grant[1];

  // CHANNEL ARBITERS AND BUS REGISTERS
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    logic                load;
    logic                bus_clk;
    logic [2:0]          selected_bank;
    logic [ROW_BITS-1:0] selected_row;
    logic [63:0]         selected_data;
    logic [1:0]          selected_lane;
    logic                valid_q;
    logic [2:0]          bank_q;
    logic [ROW_BITS-1:0] row_q;
    logic [63:0]         data_q;
    logic [1:0]          lane_q;

    rsq_xbar_arbiter u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request[channel]),
      .grant   (grant[channel])
    );

    assign load = request[channel] != '0;

    always_comb begin
      selected_bank = '0;
      selected_row  = '0;
      selected_data = '0;
      selected_lane = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        selected_bank = selected_bank | (wr_bank[lane] & {3{grant[channel][lane]}});
        selected_row  = selected_row | (wr_row[lane] & {ROW_BITS{grant[channel][lane]}});
        selected_data = selected_data | (wr_data[lane] & {64{grant[channel][lane]}});
        selected_lane = selected_lane | (2'(lane) & {2{grant[channel][lane]}});
      end
    end

    rsq_clock_gate u_bus_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (bus_clk)
    );

    always_ff @(posedge bus_clk) begin
      bank_q <= selected_bank;
      row_q  <= selected_row;
      data_q <= selected_data;
      lane_q <= selected_lane;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= load;
      end
    end

    assign bus_valid[channel] = valid_q;
    assign bus_bank[channel]  = bank_q;
    assign bus_row[channel]   = row_q;
    assign bus_data[channel]  = data_q;
    assign bus_lane[channel]  = lane_q;
  end

  // WRITES IN FLIGHT
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      writes_pending[lane] = 1'b0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        writes_pending[lane] = writes_pending[lane] || (bus_valid[channel] && bus_lane[channel] == 2'(lane));
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        writes_pending[lane] = writes_pending[lane] || bank_pending_lane_mask[bank][lane];
      end
    end
  end

  // READ REQUESTS
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_rd_valid[bank] = rd_valid && rd_bank == 3'(bank);
    end
  end

  assign bank_rd_row = rd_row;

  // READ BUSES
  logic [CHANNELS-1:0][63:0] channel_read_data;
  logic [CHANNELS-1:0]       channel_read_valid;

  always_comb begin
    channel_read_data  = '0;
    channel_read_valid = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank < CHANNEL_A_BANKS) begin
        channel_read_data[0]  = channel_read_data[0] | bank_read_data[bank];
        channel_read_valid[0] = channel_read_valid[0] | bank_read_valid[bank];
      end else begin
        channel_read_data[1]  = channel_read_data[1] | bank_read_data[bank];
        channel_read_valid[1] = channel_read_valid[1] | bank_read_valid[bank];
      end
    end
  end

  assign rd_data       = channel_read_data[0] | channel_read_data[1];
  assign rd_data_valid = channel_read_valid[0] | channel_read_valid[1];

  // One read a cycle at a fixed latency, so at most one port drives its read bus
  assert property (@(posedge clk) disable iff (!rst_n) (bank_read_valid & (bank_read_valid - BANKS'(1))) == '0);

endmodule
