// Arrival history of the leading head, per-carrier timeout lookups and skew measurement.
module rsq_release_history #(
  parameter int WINDOW_SLOTS = 1024
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,            // return to unset
  input  logic [63:0] head,
  input  logic [63:0] head_distance,    // head - P, per carrier
  input  logic [3:0]  ahead,
  input  logic [3:0]  measure,          // head of that carrier is loaded at this edge
  input  logic [15:0] measure_seq,      // the slot marked present
  input  logic [3:0]  lane_reset,
  input  logic [3:0]  late,             // refused as late with the carrier's head behind P
  input  logic [5:0]  guard,
  output logic        sample_tick,
  output logic [3:0]  overdue_valid,
  output logic [63:0] overdue_lead,
  output logic [23:0] skew,
  output logic [3:0]  skew_valid
);

  import rsq_pkg::seq_ahead;

  localparam int SAMPLES = WINDOW_SLOTS * 36 / 1024;
  localparam int ENTRIES = SAMPLES + 1;
  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(SAMPLES);
  localparam logic [5:0] CLAMP = 6'(SAMPLES);

  // sample period
  logic [9:0]  sample_cycle;

  // leading head
  logic        pair_valid [2];
  logic [15:0] pair_head [2];
  logic [15:0] pair_distance [2];
  logic        lead_valid;
  logic [15:0] lead_head;

  // history
  logic                history_clk;
  logic [ENTRIES-1:0]  entry_valid;
  logic [15:0]         entry_lead [ENTRIES];

  // timeouts
  logic [5:0]  guard_sampled;
  logic [5:0]  timeout [4];
  logic [7:0]  timeout_sum [4];

  // shared read port
  logic                  read_phase;         // 0 timeout lookup, 1 skew scan
  logic [1:0]            lookup_carrier;
  logic [INDEX_BITS-1:0] read_index;
  logic                  read_valid;
  logic [15:0]           read_lead;
  logic                  read_lookup;
  logic [1:0]            read_carrier;
  logic                  read_scan;
  logic                  read_last;

  // skew scan
  logic [3:0]            measure_pending;
  logic                  scan_active;
  logic [1:0]            scan_lane;
  logic [15:0]           scan_seq;
  logic [INDEX_BITS-1:0] scan_index;
  logic [5:0]            scan_count;
  logic                  scan_hit;
  logic [5:0]            scan_total;
  logic                  scan_start;
  logic [1:0]            scan_pick;
  logic                  scan_abort;
  logic [3:0]            other_ahead;
  logic [3:0]            measure_alone;      // no other head was ahead of the marked slot
  logic                  scan_alone;
  logic                  scan_done;
  logic [3:0]            forget;
  logic [3:0]            measure_ready;

  // SAMPLE PERIOD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_cycle <= '0;
    end else begin
      sample_cycle <= sample_cycle + 10'd1;
    end
  end

  assign sample_tick = &sample_cycle;

  // LEADING HEAD
  // Two pipeline stages: the sample may be two cycles old, far inside its 1024-cycle resolution.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid[0] <= 1'b0;
      pair_valid[1] <= 1'b0;
      lead_valid <= 1'b0;
    end else begin
      for (int pair = 0; pair < 2; pair++) begin
        pair_valid[pair] <= ahead[2*pair] || ahead[2*pair+1];
      end
      lead_valid <= pair_valid[0] || pair_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      if (ahead[2*pair+1] && (!ahead[2*pair] || head_distance[32*pair+16 +: 16] > head_distance[32*pair +: 16])) begin
        pair_head[pair] <= head[32*pair+16 +: 16];
        pair_distance[pair] <= head_distance[32*pair+16 +: 16];
      end else begin
        pair_head[pair] <= head[32*pair +: 16];
        pair_distance[pair] <= head_distance[32*pair +: 16];
      end
    end
    if (pair_valid[1] && (!pair_valid[0] || pair_distance[1] > pair_distance[0])) begin
      lead_head <= pair_head[1];
    end else begin
      lead_head <= pair_head[0];
    end
  end

  // HISTORY
  // Entry 0 is the newest sample, entry k was taken k sample periods before it.
  rsq_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (sample_tick || clear),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (clear) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= {entry_valid[ENTRIES-2:0], lead_valid};
    end
  end

  always_ff @(posedge history_clk) begin
    entry_lead[0] <= lead_head;
    for (int entry = 1; entry < ENTRIES; entry++) begin
      entry_lead[entry] <= entry_lead[entry-1];
    end
  end

  // TIMEOUTS
  // A new GUARD counts from the next sample.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard_sampled <= 6'd2;
    end else if (sample_tick) begin
      guard_sampled <= guard;
    end
  end

  // skew + skew / 4 + GUARD, at most C
  always_comb begin
    for (int carrier = 0; carrier < 4; carrier++) begin
      timeout_sum[carrier] = 8'(skew[6*carrier +: 6]) + 8'(skew[6*carrier+2 +: 4]) + 8'(guard_sampled);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int carrier = 0; carrier < 4; carrier++) begin
        timeout[carrier] <= CLAMP;
      end
    end else begin
      for (int carrier = 0; carrier < 4; carrier++) begin
        if (!skew_valid[carrier] || timeout_sum[carrier] > 8'(CLAMP)) begin
          timeout[carrier] <= CLAMP;
        end else begin
          timeout[carrier] <= timeout_sum[carrier][5:0];
        end
      end
    end
  end

  // SHARED READ PORT
  // Lookups and the scan take turns on one entry mux; each carrier's lookup is refreshed every eight cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_phase <= 1'b0;
      lookup_carrier <= '0;
    end else begin
      read_phase <= !read_phase;
      if (!read_phase) begin
        lookup_carrier <= lookup_carrier + 2'd1;
      end
    end
  end

  assign read_index = read_phase ? scan_index : INDEX_BITS'(timeout[lookup_carrier]);

  always_ff @(posedge clk) begin
    read_valid <= entry_valid[read_index];
    read_lead <= entry_lead[read_index];
    read_carrier <= lookup_carrier;
    read_last <= scan_index == LAST_INDEX;
  end

  // Reads taken before a shift or a clear are dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_lookup <= 1'b0;
      read_scan <= 1'b0;
    end else begin
      read_lookup <= !read_phase && !clear;
      read_scan <= read_phase && scan_active && !scan_abort && !sample_tick;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overdue_valid <= '0;
    end else if (clear) begin
      overdue_valid <= '0;
    end else if (read_lookup) begin
      overdue_valid[read_carrier] <= read_valid;
    end
  end

  // Each carrier's field is written under its own select: Yosys reads a part-select target indexed
  // by a signal with a write mask only as wide as the field, which drops carriers 1 to 3.
  always_ff @(posedge clk) begin
    for (int carrier = 0; carrier < 4; carrier++) begin
      if (read_lookup && read_carrier == 2'(carrier)) begin
        overdue_lead[16*carrier +: 16] <= read_lead;
      end
    end
  end

  // SKEW SCAN
  // A count of 0 taken while no other head is ahead of the marked slot says nothing about the lag
  // (the carrier led, or delivered last before an idle gap), so it keeps the skew and its valid bit.
  always_comb begin
    for (int carrier = 0; carrier < 4; carrier++) begin
      other_ahead[carrier] = ahead[carrier] && !measure[carrier] && seq_ahead(head[16*carrier +: 16], measure_seq);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measure_alone <= '0;
    end else begin
      for (int carrier = 0; carrier < 4; carrier++) begin
        if (measure[carrier]) begin
          measure_alone[carrier] <= !(|other_ahead);
        end
      end
    end
  end

  // A late refusal while the carrier's head is behind P shows that its lag has outgrown its
  // timeout, so its skew and any measurement of it under way are dropped as by a soft reset, and
  // its timeout is C until it is measured again. A carrier sends in order, so a late fragment
  // with its head still ahead of P is a copy sent again and keeps the skew.
  assign forget = lane_reset | late;
  assign measure_ready = measure_pending & ~forget;

  // One measurement at a time, carriers in round robin; a newer set of the same carrier replaces
  // a waiting request.
  always_comb begin
    logic found;
    found = 1'b0;
    scan_pick = '0;
    for (int offset = 1; offset <= 4; offset++) begin
      logic [1:0] carrier;
      carrier = scan_lane + 2'(offset);
      if (!found && measure_ready[carrier]) begin
        found = 1'b1;
        scan_pick = carrier;
      end
    end
  end

  assign scan_abort = clear || forget[scan_lane];
  assign scan_start = !scan_active && |measure_ready && !clear;
  assign scan_hit = read_valid && seq_ahead(read_lead, scan_seq);
  assign scan_total = scan_count + 6'(scan_hit);
  assign scan_done = scan_active && read_scan && read_last && !scan_abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measure_pending <= '0;
    end else if (clear) begin
      measure_pending <= '0;
    end else begin
      measure_pending <= (measure_pending & ~forget & ~({3'b000, scan_start} << scan_pick)) | measure;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      scan_lane <= '0;
      scan_index <= '0;
      scan_count <= '0;
    end else if (scan_start) begin
      scan_active <= 1'b1;
      scan_lane <= scan_pick;
      scan_index <= '0;
      scan_count <= '0;
    end else if (scan_active) begin
      if (scan_abort) begin
        scan_active <= 1'b0;
      end else if (read_scan && read_last) begin
        scan_active <= 1'b0;
      end else if (sample_tick) begin
        scan_index <= '0;
        scan_count <= '0;
      end else begin
        if (read_phase && scan_index != LAST_INDEX) begin
          scan_index <= scan_index + 1'b1;
        end
        if (read_scan) begin
          scan_count <= scan_total;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan_start) begin
      scan_seq <= head[16*scan_pick +: 16];
      scan_alone <= measure_alone[scan_pick];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skew <= '0;
      skew_valid <= '0;
    end else if (clear) begin
      skew <= '0;
      skew_valid <= '0;
    end else begin
      for (int carrier = 0; carrier < 4; carrier++) begin
        if (forget[carrier]) begin
          skew[6*carrier +: 6] <= '0;
          skew_valid[carrier] <= 1'b0;
        end else if (scan_done && scan_lane == 2'(carrier) && !(scan_alone && scan_total == 6'd0)) begin
          skew[6*carrier +: 6] <= scan_total > CLAMP ? CLAMP : scan_total;
          skew_valid[carrier] <= 1'b1;
        end
      end
    end
  end

endmodule
