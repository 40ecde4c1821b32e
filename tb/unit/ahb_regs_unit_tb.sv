// Register handshake unit testbench

`timescale 1ns/1ps

module ahb_regs_unit_tb;
  import tcr_pkg::*;

  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_SCRATCH = 12'h004;
  localparam logic [11:0] A_CORE_STATE = 12'h008;
  localparam logic [11:0] A_CTRL = 12'h010;
  localparam logic [11:0] A_TIMEOUT = 12'h014;
  localparam logic [11:0] A_STATUS = 12'h018;
  localparam logic [11:0] A_HIST_BINS = 12'h01C;
  localparam logic [11:0] A_ORD_COUNT = 12'h020;
  localparam logic [11:0] A_LAT_COUNT = 12'h024;
  localparam logic [59:0] UNMAPPED = {12'h00C, 12'h028, 12'h0FC, 12'h300, 12'h7FC};
  localparam logic [31:0] ORD_SEEN = 32'h0123_4567;
  localparam logic [31:0] LAT_SEEN = 32'h89AB_CDEF;

  logic             core_clk = 1'b0;
  logic             hclk = 1'b0;
  logic             core_rst_n = 1'b0;
  logic             hresetn = 1'b0;
  logic             test_mode = 1'b0;
  logic             rst_n;
  logic             core_region_rst_n;
  logic             h_rst_n;
  logic             ahb_rst_n;

  logic             ahb_hsel = 1'b0;
  logic [11:0]      ahb_haddr = '0;
  logic [1:0]       ahb_htrans = 2'b00;
  logic             ahb_hwrite = 1'b0;
  logic [31:0]      ahb_hwdata = '0;
  logic             ahb_hready;
  logic [31:0]      ahb_hrdata;
  logic             ahb_hreadyout;
  logic             ahb_hresp;

  logic             ahb_req;
  logic             req;
  logic [11:0]      req_addr;
  logic [31:0]      req_wdata;
  logic             req_write;
  logic             ack;
  logic [31:0]      ack_rdata;
  logic             core_up;

  logic             cfg_enable;
  logic [31:0]      cfg_timeout;
  logic             load_dropped = 1'b0;
  logic [7:0]       rd_req;
  logic [6:0]       rd_addr;
  logic [7:0][31:0] rd_data = '0;
  logic [7:0]       rd_ack = '0;

  logic [7:0]       rd_req_d1 = '0;
  logic [6:0]       rd_addr_d1 = '0;
  int               rd_requests = 0;

  int               hclk_cycles = 0;
  int               low_edges = 0;
  int               high_edges = 0;
  logic             ready_held = 1'b1;
  logic             first_transfer = 1'b0;

  int unsigned      seed = 1;
  int               errors = 0;
  int               checks = 0;
  real              core_half = 0.625;
  real              hclk_half = 2.0;

  // The only slave on its bus
  assign ahb_hready = ahb_hreadyout;

  // Start the two clocks at a phase set by the seed
  initial begin
    int unsigned phase_seed;
    void'($value$plusargs("seed=%d", seed));
    phase_seed = seed;
    #(($urandom(phase_seed) % 1000) / 1000.0);
    forever #(core_half) core_clk = ~core_clk;
  end

  initial begin
    int unsigned phase_seed;
    void'($value$plusargs("seed=%d", seed));
    phase_seed = seed + 1000;
    #(($urandom(phase_seed) % 4000) / 1000.0);
    forever #(hclk_half) hclk = ~hclk;
  end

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

  // Wire the resets and the request as tcr_top does
  assign ahb_rst_n = h_rst_n && hresetn;
  assign req = ahb_req && (hresetn || test_mode);

  reset_stage u_core_region (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .region_rst_n (core_region_rst_n)
  );

  ahb_regs u_ahb (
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

  core_regs u_core (
    .clk          (core_clk),
    .rst_n        (core_region_rst_n),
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
    .ord_count    (ORD_SEEN),
    .lat_count    (LAT_SEEN),
    .rd_req       (rd_req),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .rd_ack       (rd_ack)
  );

  // Partition read ports answer two cycles after the request
  function automatic logic [31:0] lane_word(int lane, logic [6:0] address);
    return {16'hC0DE, 5'(lane), 4'(0), address};
  endfunction

  always @(posedge core_clk) begin
    if (!core_region_rst_n) begin
      rd_req_d1 <= '0;
      rd_ack <= '0;
    end else begin
      rd_req_d1 <= rd_req;
      rd_addr_d1 <= rd_addr;
      rd_ack <= rd_req_d1;
      for (int k = 0; k < 8; k++) begin
        rd_data[k] <= rd_req_d1[k] ? lane_word(k, rd_addr_d1) : 32'hDEAD_BEEF;
      end
      if (rd_req != 8'd0) begin
        rd_requests++;
      end
    end
  end

  // Count the hclk edges that sample hresetn low and high. The slave must
  // hold ahb_hreadyout high while the pin holds it in reset, and the first
  // transfer after a release is offered at exactly the fourth edge that
  // samples the pin high, the earliest that the slave has to take. The
  // ready check starts two low edges in, because a fall on a rising edge
  // can reach the slave one edge after this counter.
  always @(posedge hclk) begin
    if (!hresetn) begin
      if (low_edges >= 2 && ahb_hreadyout !== 1'b1) begin
        ready_held = 1'b0;
      end
      low_edges++;
      high_edges = 0;
      first_transfer = 1'b0;
    end else begin
      if (low_edges > 0) begin
        checks++;
        if (!ready_held) begin
          $display("ERROR: ahb_hreadyout fell while hresetn was low");
          errors++;
        end
        ready_held = 1'b1;
        first_transfer = 1'b1;
      end
      low_edges = 0;
      high_edges++;
      if (first_transfer && ahb_hsel && ahb_htrans[1] && ahb_hready) begin
        checks++;
        if (high_edges != 4) begin
          $display("ERROR: first transfer after hresetn offered at edge %0d, not 4", high_edges);
          errors++;
        end
        first_transfer = 1'b0;
      end
    end
  end

  // Count hclk cycles for the sweep's phase
  always @(posedge hclk) begin
    hclk_cycles++;
  end

  // One AHB-Lite transfer, with the ERROR response checked for its two cycles
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic error);
    logic saw_first;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    do @(posedge hclk); while (!ahb_hready);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    saw_first = 1'b0;
    forever begin
      @(posedge hclk);
      if (ahb_hresp && !ahb_hreadyout) begin
        saw_first = 1'b1;
      end
      if (ahb_hreadyout) begin
        break;
      end
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
    if (error && !saw_first) begin
      $display("ERROR: %h answered ERROR without its first cycle", address);
      errors++;
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    logic error;
    access(1'b0, address, '0, data, error);
    checks++;
    if (error || data != value) begin
      $display("ERROR: %s read %h (error %0d), expected %h", what, data, error, value);
      errors++;
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    logic error;
    access(1'b1, address, value, data, error);
    checks++;
    if (error) begin
      $display("ERROR: %s write answered ERROR", what);
      errors++;
    end
  endtask

  task automatic expect_error(input logic write, input logic [11:0] address, input string what);
    logic [31:0] data;
    logic error;
    access(write, address, 32'h5A5A_5A5A, data, error);
    checks++;
    if (!error) begin
      $display("ERROR: %s was not answered with ERROR", what);
      errors++;
    end
  endtask

  task automatic pulse_core_reset(real length_ns);
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  // Wait until the hclk side sees the core domain out of reset
  task automatic wait_core_up(output int cycles);
    logic [31:0] data;
    logic error;
    cycles = 0;
    do begin
      access(1'b0, A_CORE_STATE, '0, data, error);
      cycles++;
    end while (data[0] && cycles < 100);
  endtask

  task automatic test_registers();
    int lane;
    int n;
    int bin;
    int requests_before;
    realtime started;
    $display("registers");
    expect_read(A_ID, REG_ID, "ID");
    expect_read(A_SCRATCH, 32'd0, "SCRATCH reset");
    expect_write(A_SCRATCH, 32'hCAFE_F00D, "SCRATCH");
    expect_read(A_SCRATCH, 32'hCAFE_F00D, "SCRATCH");
    expect_read(A_CORE_STATE, 32'd0, "CORE_STATE");
    expect_read(A_CTRL, 32'd1, "CTRL reset");
    expect_read(A_TIMEOUT, TIMEOUT_RESET, "TIMEOUT reset");
    expect_read(A_STATUS, 32'd0, "STATUS reset");
    expect_read(A_HIST_BINS, 32'(HIST_BINS), "HIST_BINS");
    started = $realtime;
    expect_read(A_ORD_COUNT, ORD_SEEN, "ORD_COUNT");
    $display("  a core register read took %0.1f hclk cycles", ($realtime - started) / (2.0 * hclk_half));
    started = $realtime;
    expect_read(12'h144, lane_word(1, 7'h41), "LANE_COUNT 1.1");
    $display("  a lane counter read took %0.1f hclk cycles", ($realtime - started) / (2.0 * hclk_half));
    expect_read(A_LAT_COUNT, LAT_SEEN, "LAT_COUNT");

    // Settings reach the partitions before the write completes
    expect_write(A_CTRL, 32'hFFFF_FFFE, "CTRL");
    checks++;
    if (cfg_enable !== 1'b0) begin
      $display("ERROR: cfg_enable still set after the write completed");
      errors++;
    end
    expect_read(A_CTRL, 32'd0, "CTRL");
    expect_write(A_CTRL, 32'd1, "CTRL");
    expect_write(A_TIMEOUT, 32'h0000_1234, "TIMEOUT");
    checks++;
    if (cfg_timeout !== 32'h0000_1234) begin
      $display("ERROR: cfg_timeout %h after the write", cfg_timeout);
      errors++;
    end
    expect_read(A_TIMEOUT, 32'h0000_1234, "TIMEOUT");

    // Read-only registers ignore writes
    expect_write(A_ID, 32'd0, "ID");
    expect_read(A_ID, REG_ID, "ID after a write");
    expect_write(A_HIST_BINS, 32'd3, "HIST_BINS");
    expect_read(A_HIST_BINS, 32'(HIST_BINS), "HIST_BINS after a write");

    // STATUS clears on a written one only
    @(posedge core_clk);
    load_dropped <= 1'b1;
    @(posedge core_clk);
    load_dropped <= 1'b0;
    expect_read(A_STATUS, 32'd1, "STATUS after a drop");
    expect_write(A_STATUS, 32'd0, "STATUS");
    expect_read(A_STATUS, 32'd1, "STATUS after writing 0");
    expect_write(A_STATUS, 32'd1, "STATUS");
    expect_read(A_STATUS, 32'd0, "STATUS after writing 1");

    // Unmapped addresses
    for (int i = 0; i < 5; i++) begin
      expect_write(UNMAPPED[12 * i +: 12], 32'hFFFF_FFFF, "unmapped");
      expect_read(UNMAPPED[12 * i +: 12], 32'd0, "unmapped");
    end

    // Lane counters and histogram bins through the rd_ ports
    for (int i = 0; i < 24; i++) begin
      lane = $urandom_range(0, 7);
      n = $urandom_range(0, 15);
      expect_read(12'h100 + 12'(lane * 'h40) + 12'(n * 4), lane_word(lane, {3'b100, 4'(n)}), $sformatf("LANE_COUNT %0d.%0d", lane, n));
      bin = $urandom_range(0, HIST_BINS - 1);
      expect_read(12'h800 + 12'(lane * 'h100) + 12'(bin * 4), lane_word(lane, {1'b0, 6'(bin)}), $sformatf("HIST %0d.%0d", lane, bin));
    end
    requests_before = rd_requests;
    expect_read(12'h800 + 12'h300 + 12'(HIST_BINS * 4), 32'd0, "HIST past the last bin");
    expect_read(12'hFFC, 32'd0, "HIST bin 63");
    checks++;
    if (rd_requests != requests_before) begin
      $display("ERROR: a bin past HIST_BINS was read from the partition");
      errors++;
    end
  endtask

  // A SCRATCH write followed at once by its read
  task automatic test_back_to_back();
    $display("back-to-back transfers");
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = A_SCRATCH;
    ahb_hwrite = 1'b1;
    do @(posedge hclk); while (!ahb_hready);
    @(negedge hclk);
    ahb_hwdata = 32'h1357_9BDF;
    ahb_hwrite = 1'b0;
    do @(posedge hclk); while (!ahb_hready);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    do @(posedge hclk); while (!ahb_hready);
    checks++;
    if (ahb_hrdata != 32'h1357_9BDF || ahb_hresp) begin
      $display("ERROR: SCRATCH read straight after its write gave %h", ahb_hrdata);
      errors++;
    end
  endtask

  // Core registers written and read in back-to-back transfers
  task automatic test_core_back_to_back();
    logic [5:0]       writes;
    logic [5:0][11:0] addresses;
    logic [5:0][31:0] wdata;
    logic [5:0][31:0] expected;
    logic [31:0] data;
    writes = 6'b000101;
    addresses = {12'h144, A_TIMEOUT, A_CTRL, A_CTRL, A_TIMEOUT, A_TIMEOUT};
    wdata = {32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'h0BAD_CAFE};
    expected = {32'hC0DE_0841, 32'h0BAD_CAFE, 32'd0, 32'd0, 32'h0BAD_CAFE, 32'd0};
    $display("back-to-back core transfers");
    @(negedge hclk);
    for (int i = 0; i <= 6; i++) begin
      ahb_hsel = (i < 6);
      ahb_htrans = (i < 6) ? 2'b10 : 2'b00;
      if (i < 6) begin
        ahb_haddr = addresses[i];
        ahb_hwrite = writes[i];
      end
      if (i > 0) begin
        ahb_hwdata = wdata[i - 1];
      end
      do @(posedge hclk); while (!ahb_hready);
      data = ahb_hrdata;
      if (i > 0) begin
        checks++;
        if (data != expected[i - 1] || ahb_hresp) begin
          $display("ERROR: back-to-back transfer %0d gave %h, expected %h", i - 1, data, expected[i - 1]);
          errors++;
        end
      end
      @(negedge hclk);
    end
    expect_write(A_CTRL, 32'd1, "CTRL");
  endtask

  // Core accesses fail while the core_clk domain is in reset
  task automatic test_core_reset();
    int cycles;
    $display("core reset alone");
    expect_write(A_TIMEOUT, 32'h0000_0777, "TIMEOUT");
    expect_write(A_SCRATCH, 32'h0000_0099, "SCRATCH");
    core_rst_n = 1'b0;
    repeat (6) @(posedge hclk);
    expect_read(A_CORE_STATE, 32'd1, "CORE_STATE in reset");
    expect_error(1'b0, A_CTRL, "CTRL read in reset");
    expect_error(1'b1, A_TIMEOUT, "TIMEOUT write in reset");
    expect_error(1'b0, 12'h104, "LANE_COUNT read in reset");
    expect_read(A_ID, REG_ID, "ID in core reset");
    expect_read(A_SCRATCH, 32'h0000_0099, "SCRATCH in core reset");
    core_rst_n = 1'b1;
    wait_core_up(cycles);
    $display("  CORE_STATE cleared on read %0d after core_rst_n rose", cycles);
    expect_read(A_TIMEOUT, TIMEOUT_RESET, "TIMEOUT after core reset");
    expect_read(A_CTRL, 32'd1, "CTRL after core reset");
  endtask

  // A core reset at every point of a write's handshake
  task automatic test_core_reset_cut();
    logic [31:0] data;
    logic error;
    int cut = 0;
    int cycles;
    $display("core reset across a handshake");
    for (int delay = 0; delay < 48; delay++) begin
      fork
        access(1'b1, A_TIMEOUT, 32'h0000_0ABC + 32'(delay), data, error);
        begin
          @(negedge hclk);
          #(delay * 0.55);
          pulse_core_reset(40.0);
        end
      join
      cut += int'(error);
      wait_core_up(cycles);
      expect_read(A_TIMEOUT, TIMEOUT_RESET, "TIMEOUT after a cut write");
    end
    $display("  %0d of 48 writes cut with ERROR", cut);
  endtask

  // A core reset at every quarter core cycle of a read and of a write.
  // A read answered OKAY must carry the value from before the reset.
  task automatic test_core_reset_sweep();
    logic [31:0] data;
    logic [31:0] old_value;
    logic error;
    int cycles;
    int cut [2];
    int first_okay [2];
    string kind;
    $display("core reset at every offset of a read and a write");
    for (int write = 0; write < 2; write++) begin
      kind = write ? "write" : "read";
      cut[write] = 0;
      first_okay[write] = -1;
      for (int step = 0; step < 192; step++) begin
        old_value = {16'h3C00, 16'(step)};
        expect_write(A_TIMEOUT, old_value, "TIMEOUT before a cut");

        // Start every step at one phase of core_clk, so that only the reset
        // offset moves. Five hclk cycles span exactly 16 core_clk cycles.
        do @(negedge hclk); while (hclk_cycles % 5 != 0);
        fork
          access(1'(write), A_TIMEOUT, 32'h00AB_0000 + 32'(step), data, error);
          begin
            @(negedge hclk);
            #(step * 0.3125);
            pulse_core_reset(40.0);
          end
        join
        checks++;
        if (error) begin
          cut[write]++;
        end else if (first_okay[write] < 0) begin
          first_okay[write] = step;
        end
        if (!write && !error && data != old_value) begin
          $display("ERROR: TIMEOUT read answered OKAY with %h, core_rst_n fell %0.4f ns into the access",
                   data, step * 0.3125);
          errors++;
        end
        if (error && first_okay[write] >= 0) begin
          $display("ERROR: %s cut by a core reset %0.4f ns in, after an earlier reset let it finish",
                   kind, step * 0.3125);
          errors++;
        end
        wait_core_up(cycles);
        expect_read(A_TIMEOUT, TIMEOUT_RESET, "TIMEOUT after a core reset");
      end
      $display("  %s: %0d of 192 cut with ERROR, OKAY from %0.4f ns on", kind, cut[write],
               first_okay[write] * 0.3125);
    end
  endtask

  // hresetn alone leaves the core settings whole
  task automatic test_ahb_reset();
    logic [31:0] data;
    logic error;
    int made = 0;
    $display("hresetn across a handshake");
    for (int delay = 0; delay < 240; delay++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      old_value = {16'h0F0F, 16'(delay)};
      new_value = ~old_value;
      expect_write(A_TIMEOUT, old_value, "TIMEOUT");
      expect_write(A_SCRATCH, 32'h0000_0042, "SCRATCH");
      fork
        // Drive the write until it completes or the reset cuts it
        begin
          @(negedge hclk);
          ahb_hsel = 1'b1;
          ahb_htrans = 2'b10;
          ahb_haddr = A_TIMEOUT;
          ahb_hwrite = 1'b1;
          @(posedge hclk);
          @(negedge hclk);
          ahb_hsel = 1'b0;
          ahb_htrans = 2'b00;
          ahb_hwdata = new_value;
          do @(posedge hclk); while (!ahb_hreadyout && hresetn);
        end
        begin
          @(negedge hclk);
          #(delay * 0.125);
          hresetn = 1'b0;
          #(40.0);

          // Release on a falling edge so that no rising edge races the pin
          @(negedge hclk);
          hresetn = 1'b1;
        end
      join
      checks++;
      if (cfg_timeout != old_value && cfg_timeout != new_value) begin
        $display("ERROR: TIMEOUT torn to %h by hresetn", cfg_timeout);
        errors++;
      end
      made += int'(cfg_timeout == new_value);

      // Offer SCRATCH or a core register, in turn, at the fourth edge that
      // samples the pin high
      wait (high_edges >= 3);
      if (delay % 2 == 0) begin
        expect_read(A_SCRATCH, 32'd0, "SCRATCH after hresetn");
        expect_read(A_TIMEOUT, cfg_timeout, "TIMEOUT after hresetn");
      end else begin
        expect_read(A_TIMEOUT, cfg_timeout, "TIMEOUT after hresetn");
        expect_read(A_SCRATCH, 32'd0, "SCRATCH after hresetn");
      end
      checks++;
      if (!cfg_enable) begin
        $display("ERROR: hresetn changed CTRL");
        errors++;
      end
    end
    $display("  %0d of 240 writes made whole, the rest not at all", made);
  endtask

  initial begin
    $display("register handshake test, seed %0d", seed);
    #(50);
    @(negedge hclk);
    hresetn = 1'b1;
    core_rst_n = 1'b1;

    // Offer the first transfer at the fourth edge that samples hresetn high
    wait (high_edges >= 3);
    test_registers();
    test_back_to_back();
    test_core_back_to_back();
    test_core_reset();
    test_core_reset_cut();
    test_core_reset_sweep();
    test_ahb_reset();

    if (errors == 0) begin
      $display("PASS register handshake, %0d checks", checks);
    end else begin
      $display("FAIL register handshake, %0d errors in %0d checks", errors, checks);
    end
    $finish;
  end

  initial begin
    #(400000);
    $display("FAIL register handshake, watchdog");
    $finish;
  end

endmodule
