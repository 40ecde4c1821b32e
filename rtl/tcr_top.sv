// Correlator top level

module tcr_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // Lanes
  input  logic [255:0] lane_data,
  input  logic [31:0]  lane_ctrl,
  input  logic [7:0]   lane_valid,

  // Raw-trace bus
  input  logic [287:0] raw_in,
  output logic [287:0] raw_out,

  // Ordered stream
  output logic [127:0] ord_data,
  output logic         ord_valid,
  input  logic         ord_ready,

  // Latency records
  output logic [63:0]  lat_data,
  output logic         lat_valid,
  input  logic         lat_ready,

  // Time-base load
  input  logic         tbase_load,
  input  logic [47:0]  tbase_value,

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // Scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [81:0]  scan_in,
  output logic [81:0]  scan_out
);

  logic              rst_n;
  logic              west_rst_n;
  logic              band_rst_n;
  logic              strip_rst_n;
  logic              h_rst_n;
  logic              ahb_rst_n;
  logic [47:0]       count;

  logic              cfg_enable;
  logic [31:0]       cfg_timeout;
  logic [7:0]        rd_req;
  logic [6:0]        rd_addr;
  logic [7:0][31:0]  rd_data;
  logic [7:0]        rd_ack;

  logic [7:0]        lane_rst_n;
  logic [7:0][47:0]  tb_now;
  logic [7:0]        lane_cfg_enable;
  logic [7:0][31:0]  lane_cfg_timeout;
  logic [7:0]        lane_rd_req;
  logic [7:0][6:0]   lane_rd_addr;
  logic [7:0][31:0]  lane_rd_data;
  logic [7:0]        lane_rd_ack;

  logic [7:0][127:0] dq_head;
  logic [7:0][2:0]   dq_bank;
  logic [7:0]        dq_lookup;
  logic [7:0]        dq_heartbeat;
  logic [7:0]        dq_valid;
  logic [7:0]        dq_pop;

  logic              steer_tick;
  logic [7:0]        steer_lookup;
  logic [127:0]      steer_desc;
  logic [7:0]        steer_set;
  logic [7:0]        lk_valid;
  logic [7:0]        lk_tick;
  logic [7:0][127:0] lk_desc;
  logic [7:0][7:0]   lk_set;
  logic [7:0]        lk_credit;

  logic [7:0][63:0]  rec_data;
  logic [7:0]        rec_valid;
  logic [7:0]        rec_ready;

  logic              released;
  logic              released_heartbeat;
  logic              released_lookup;
  logic [2:0]        released_bank;
  logic [127:0]      released_desc;
  logic              root_valid;
  logic [1:0][47:0]  root_stamp;
  logic              root_right_wins;
  logic              root_hold;
  logic              ord_can_take;
  logic [47:0]       offset;
  logic              load_dropped;
  logic [31:0]       ord_count;

  logic              collected_valid;
  logic [63:0]       collected_data;
  logic              collected_ready;
  logic [31:0]       lat_count;

  logic              ahb_req;
  logic              req;
  logic [11:0]       req_addr;
  logic [31:0]       req_wdata;
  logic              req_write;
  logic              ack;
  logic [31:0]       ack_rdata;
  logic              core_up;

  // Resets
  reset_sync u_core_reset (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .reset_pin_n (core_rst_n),
    .rst_n       (rst_n)
  );

  reset_sync u_ahb_reset (
    .clk         (hclk),
    .test_mode   (test_mode),
    .reset_pin_n (hresetn),
    .rst_n       (h_rst_n)
  );

  // Reset the AHB-Lite slave from the first hclk edge that samples hresetn
  // low, so that it takes nothing from a master already in reset. It leaves
  // reset with the synchroniser.
  assign ahb_rst_n = h_rst_n && hresetn;

  // Drop the request with the pin as well. A request register that samples
  // hresetn in its window can still rise at that edge, and must not reach
  // core_clk with write data that the master no longer drives. In scan mode
  // hresetn is a shift input of hclk and the request is the register alone,
  // so no path runs from the pin into the core_clk synchroniser.
  assign req = ahb_req && (hresetn || test_mode);

  // One reset copy for each region of the top. A single net from the
  // synchroniser cannot reach the whole band and strip in one cycle.
  reset_stage u_reset_west (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .region_rst_n (west_rst_n)
  );

  reset_stage u_reset_band (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .region_rst_n (band_rst_n)
  );

  reset_stage u_reset_strip (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .region_rst_n (strip_rst_n)
  );

  // Release the count a cycle ahead of the regions, because the stamp of a
  // SOF at the lane pins counts from the synchronised reset
  time_base u_time_base (
    .clk   (core_clk),
    .rst_n (rst_n),
    .count (count)
  );

  // South strip stages
  for (genvar k = 0; k < 8; k++) begin : g_strip
    lane_strip u_strip (
      .clk              (core_clk),
      .rst_n            (strip_rst_n),
      .count            (count),
      .cfg_enable       (cfg_enable),
      .cfg_timeout      (cfg_timeout),
      .rd_req           (rd_req[k]),
      .rd_addr          (rd_addr),
      .rd_data          (rd_data[k]),
      .rd_ack           (rd_ack[k]),
      .lane_rst_n       (lane_rst_n[k]),
      .lane_tb_now      (tb_now[k]),
      .lane_cfg_enable  (lane_cfg_enable[k]),
      .lane_cfg_timeout (lane_cfg_timeout[k]),
      .lane_rd_req      (lane_rd_req[k]),
      .lane_rd_addr     (lane_rd_addr[k]),
      .lane_rd_data     (lane_rd_data[k]),
      .lane_rd_ack      (lane_rd_ack[k])
    );
  end

  // Steering stage 2 in the band
  for (genvar k = 0; k < 8; k++) begin : g_lookup
    lookup_stage u_lookup (
      .clk      (core_clk),
      .rst_n    (band_rst_n),
      .scan_en  (scan_en),
      .tick     (steer_tick),
      .lookup   (steer_lookup[k]),
      .desc     (steer_desc),
      .set      (steer_set),
      .lk_valid (lk_valid[k]),
      .lk_tick  (lk_tick[k]),
      .lk_desc  (lk_desc[k]),
      .lk_set   (lk_set[k])
    );
  end

  // Partitions
  for (genvar k = 0; k < 8; k++) begin : g_lane
    tcr_lane u_lane (
      .core_clk     (core_clk),
      .rst_n        (lane_rst_n[k]),
      .lane_id      (3'(k)),
      .lane_data    (lane_data[32 * k +: 32]),
      .lane_ctrl    (lane_ctrl[4 * k +: 4]),
      .lane_valid   (lane_valid[k]),
      .tb_now       (tb_now[k]),
      .cfg_enable   (lane_cfg_enable[k]),
      .cfg_timeout  (lane_cfg_timeout[k]),
      .rd_req       (lane_rd_req[k]),
      .rd_addr      (lane_rd_addr[k]),
      .rd_data      (lane_rd_data[k]),
      .rd_ack       (lane_rd_ack[k]),
      .dq_head      (dq_head[k]),
      .dq_bank      (dq_bank[k]),
      .dq_lookup    (dq_lookup[k]),
      .dq_heartbeat (dq_heartbeat[k]),
      .dq_valid     (dq_valid[k]),
      .dq_pop       (dq_pop[k]),
      .lk_valid     (lk_valid[k]),
      .lk_tick      (lk_tick[k]),
      .lk_desc      (lk_desc[k]),
      .lk_set       (lk_set[k]),
      .lk_credit    (lk_credit[k]),
      .rec_data     (rec_data[k]),
      .rec_valid    (rec_valid[k]),
      .rec_ready    (rec_ready[k]),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .scan_in      (scan_in[8 * k +: 8]),
      .scan_out     (scan_out[8 * k +: 8])
    );
  end

  // Top chains are stitched after synthesis
  assign scan_out[81:64] = '0;

  merge_tree u_merge_tree (
    .clk                (core_clk),
    .rst_n              (band_rst_n),
    .scan_en            (scan_en),
    .dq_head            (dq_head),
    .dq_bank            (dq_bank),
    .dq_lookup          (dq_lookup),
    .dq_heartbeat       (dq_heartbeat),
    .dq_valid           (dq_valid),
    .dq_pop             (dq_pop),
    .lk_credit          (lk_credit),
    .root_valid         (root_valid),
    .root_stamp         (root_stamp),
    .root_right_wins    (root_right_wins),
    .root_hold          (root_hold),
    .ord_can_take       (ord_can_take),
    .released           (released),
    .released_heartbeat (released_heartbeat),
    .released_lookup    (released_lookup),
    .released_bank      (released_bank),
    .released_desc      (released_desc)
  );

  steer u_steer (
    .clk         (core_clk),
    .rst_n       (band_rst_n),
    .scan_en     (scan_en),
    .released    (released),
    .lookup      (released_lookup),
    .bank        (released_bank),
    .desc        (released_desc),
    .tick        (steer_tick),
    .lookup_bank (steer_lookup),
    .stage_desc  (steer_desc),
    .set         (steer_set)
  );

  ord_stage u_ord_stage (
    .clk         (core_clk),
    .rst_n       (band_rst_n),
    .scan_en     (scan_en),
    .push        (released && !released_heartbeat),
    .push_desc   (released_desc),
    .push_offset (offset),
    .can_take    (ord_can_take),
    .ord_data    (ord_data),
    .ord_valid   (ord_valid),
    .ord_ready   (ord_ready),
    .ord_count   (ord_count)
  );

  offset_history u_offset_history (
    .clk          (core_clk),
    .rst_n        (west_rst_n),
    .scan_en      (scan_en),
    .tbase_load   (tbase_load),
    .tbase_value  (tbase_value),
    .count        (count),
    .heads_valid  (root_valid),
    .head_stamp   (root_stamp),
    .right_wins   (root_right_wins),
    .hold         (root_hold),
    .offset       (offset),
    .load_dropped (load_dropped)
  );

  rec_collect u_rec_collect (
    .clk       (core_clk),
    .rst_n     (band_rst_n),
    .scan_en   (scan_en),
    .rec_data  (rec_data),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready),
    .out_valid (collected_valid),
    .out_data  (collected_data),
    .out_ready (collected_ready)
  );

  lat_stage u_lat_stage (
    .clk       (core_clk),
    .rst_n     (band_rst_n),
    .scan_en   (scan_en),
    .in_valid  (collected_valid),
    .in_data   (collected_data),
    .in_ready  (collected_ready),
    .lat_data  (lat_data),
    .lat_valid (lat_valid),
    .lat_ready (lat_ready),
    .lat_count (lat_count)
  );

  raw_pipe u_raw_pipe (
    .clk         (core_clk),
    .strip_rst_n (strip_rst_n),
    .band_rst_n  (band_rst_n),
    .raw_in      (raw_in),
    .raw_out     (raw_out)
  );

  // Registers
  ahb_regs u_ahb_regs (
    .hclk          (hclk),
    .rst_n         (ahb_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .req           (ahb_req),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_write     (req_write),
    .ack           (ack),
    .ack_rdata     (ack_rdata),
    .core_up       (core_up)
  );

  core_regs u_core_regs (
    .clk          (core_clk),
    .rst_n        (west_rst_n),
    .req          (req),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .req_write    (req_write),
    .ack          (ack),
    .ack_rdata    (ack_rdata),
    .core_up      (core_up),
    .cfg_enable   (cfg_enable),
    .cfg_timeout  (cfg_timeout),
    .load_dropped (load_dropped),
    .ord_count    (ord_count),
    .lat_count    (lat_count),
    .rd_req       (rd_req),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .rd_ack       (rd_ack)
  );

endmodule
