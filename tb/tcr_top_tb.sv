// Correlator top-level testbench

`timescale 1ns/1ps

module tcr_top_tb;

  // Sizes and limits
  localparam int LANES = 8;
  localparam int HIST_BINS = 32;
  localparam int COUNTERS = 16;
  localparam int SETS = 256;
  localparam int ORD_DEPTH = 2;
  localparam int LAT_DEPTH = 3;
  localparam int FRAME_MAX_DWORDS = 263;
  localparam int FRAME_MAX_CYCLES = 2048;
  localparam int LANE_IDLE_CYCLES = 64;
  localparam int FRAME_MIN_DWORDS = 7;
  localparam int TABLE_CLEAR_CYCLES = 512;
  localparam int LATENCY_LIMIT = 8;
  localparam logic [31:0] ID_VALUE = 32'h5443_5201;
  localparam logic [31:0] TIMEOUT_RESET = 32'h0100_0000;
  localparam real HCLK_PERIOD_NS = 4.0;
  localparam real HCLK_START_NS = 1.913;
  localparam real RESET_MIN_NS = 40.0;

  // SSP frame type bytes
  localparam logic [7:0] SSP_DATA = 8'h01;
  localparam logic [7:0] SSP_XFER_RDY = 8'h05;
  localparam logic [7:0] SSP_COMMAND = 8'h06;
  localparam logic [7:0] SSP_RESPONSE = 8'h07;
  localparam logic [7:0] SSP_TASK = 8'h16;
  localparam logic [7:0] SSP_OTHER = 8'h33;

  // Descriptor codes
  localparam logic [2:0] CODE_DATA = 3'd0;
  localparam logic [2:0] CODE_XFER_RDY = 3'd1;
  localparam logic [2:0] CODE_COMMAND = 3'd2;
  localparam logic [2:0] CODE_RESPONSE = 3'd3;
  localparam logic [2:0] CODE_TASK = 3'd4;
  localparam logic [2:0] CODE_OTHER = 3'd7;
  localparam logic [1:0] STATUS_GOOD = 2'd0;
  localparam logic [1:0] STATUS_CRC = 2'd1;
  localparam logic [1:0] STATUS_TRUNC = 2'd2;
  localparam logic [1:0] STATUS_SHORT = 2'd3;

  // Primitives
  localparam logic [31:0] PRIM_SOF = 32'hBCB5_B5B5;
  localparam logic [31:0] PRIM_EOF = 32'hBCD5_D5D5;
  localparam logic [31:0] PRIM_BREAK = 32'hBC4A_4A4A;
  localparam logic [31:0] PRIM_ALIGN = 32'hBC4A_4A7B;
  localparam logic [31:0] PRIM_NOTIFY = 32'hBC1F_1F1F;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_SCRATCH = 12'h004;
  localparam logic [11:0] REG_CORE_STATE = 12'h008;
  localparam logic [11:0] REG_CTRL = 12'h010;
  localparam logic [11:0] REG_TIMEOUT = 12'h014;
  localparam logic [11:0] REG_STATUS = 12'h018;
  localparam logic [11:0] REG_HIST_BINS = 12'h01C;
  localparam logic [11:0] REG_ORD_COUNT = 12'h020;
  localparam logic [11:0] REG_LAT_COUNT = 12'h024;

  // Lane counters
  localparam int CNT_FRAMES = 0;
  localparam int CNT_CRC = 1;
  localparam int CNT_TRUNC = 2;
  localparam int CNT_FIFO_DROPS = 3;
  localparam int CNT_LOOKUPS = 4;
  localparam int CNT_ALLOCS = 5;
  localparam int CNT_REUSED = 6;
  localparam int CNT_REPLACED = 7;
  localparam int CNT_DATA_HITS = 8;
  localparam int CNT_DATA_MISSES = 9;
  localparam int CNT_RESP_HITS = 10;
  localparam int CNT_RESP_MISSES = 11;
  localparam int CNT_TIMEOUTS = 12;
  localparam int CNT_REC_DROPS = 13;
  localparam int CNT_SHORT = 14;

  // Frame endings
  localparam int END_EOF = 0;
  localparam int END_CRC = 1;
  localparam int END_SOF = 2;
  localparam int END_BREAK = 3;
  localparam int END_GAP = 4;
  localparam int END_SLOW = 5;

  // Traffic profiles
  localparam int PROFILE_MIXED = 0;
  localparam int PROFILE_FAST = 1;
  localparam int PROFILE_PLAIN = 2;

  // Ports
  logic core_clk;
  logic hclk;
  logic core_rst_n;
  logic hresetn;
  logic [255:0] lane_data;
  logic [31:0] lane_ctrl;
  logic [7:0] lane_valid;
  logic [287:0] raw_in;
  logic [287:0] raw_out;
  logic [127:0] ord_data;
  logic ord_valid;
  logic ord_ready;
  logic [63:0] lat_data;
  logic lat_valid;
  logic lat_ready;
  logic tbase_load;
  logic [47:0] tbase_value;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en;
  logic test_mode;
  logic [81:0] scan_in;
  logic [81:0] scan_out;

  // The only slave on the bus drives its own ready
  assign ahb_hready = ahb_hreadyout;

  tcr_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .lane_data     (lane_data),
    .lane_ctrl     (lane_ctrl),
    .lane_valid    (lane_valid),
    .raw_in        (raw_in),
    .raw_out       (raw_out),
    .ord_data      (ord_data),
    .ord_valid     (ord_valid),
    .ord_ready     (ord_ready),
    .lat_data      (lat_data),
    .lat_valid     (lat_valid),
    .lat_ready     (lat_ready),
    .tbase_load    (tbase_load),
    .tbase_value   (tbase_value),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ------------------------------------------------------------------
  // Clocks, run control and random numbers
  // ------------------------------------------------------------------

  real period_ns;
  string test_name;
  longint cycle;
  longint hcycle;
  int errors;
  longint unsigned random_state;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // hclk starts off any core_clk edge, so the crossings see every phase
  initial begin
    hclk = 1'b0;
    #(HCLK_START_NS);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD_NS / 2.0);
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;
  always @(posedge hclk) hcycle <= hcycle + 1;

  function automatic int unsigned rand32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (rand32() % 100) < percent;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %s stopped after %0d errors", test_name, errors);
      $error("test %s failed", test_name);
      $finish;
    end
  endfunction

  // ------------------------------------------------------------------
  // Frames and lane stimulus
  // ------------------------------------------------------------------

  typedef struct packed {
    logic [31:0] data;
    logic [3:0] ctrl;
    logic valid;
    int frame;
    int ends;
    longint start;
  } symbol_t;

  typedef struct packed {
    logic [2:0] lane;
    logic [2:0] code;
    logic [23:0] dst;
    logic [23:0] src;
    logic [15:0] tag;
    logic [7:0] opcode;
    logic [1:0] status;
    int dwords;
    bit droppable;
    longint sof_cycle;
    longint end_cycle;
    longint ord_first;
    bit ord_clean;
  } frame_t;

  symbol_t lane_queue[LANES][$];
  frame_t frames[$];
  int expected_queue[LANES][$];
  bit lane_idle_low[LANES];
  bit lane_open[LANES];
  bit sof_blackout;
  bit sof_hold;
  bit fake_noise;

  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [31:0] word);
    for (int i = 31; i >= 0; i--) begin
      logic feedback;
      feedback = crc[31] ^ word[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) crc = crc ^ 32'h04C1_1DB7;
    end
    return crc;
  endfunction

  function automatic logic [2:0] code_of(logic [7:0] type_byte);
    case (type_byte)
      SSP_DATA: return CODE_DATA;
      SSP_XFER_RDY: return CODE_XFER_RDY;
      SSP_COMMAND: return CODE_COMMAND;
      SSP_RESPONSE: return CODE_RESPONSE;
      SSP_TASK: return CODE_TASK;
      default: return CODE_OTHER;
    endcase
  endfunction

  function automatic symbol_t make_symbol(logic [31:0] data, logic [3:0] ctrl, logic valid);
    symbol_t symbol;
    symbol.data = data;
    symbol.ctrl = ctrl;
    symbol.valid = valid;
    symbol.frame = -1;
    symbol.ends = -1;
    symbol.start = 0;
    return symbol;
  endfunction

  // Make a control dword that only looks like SOF, EOF or BREAK. Byte 0 is
  // not K28.5, or K28.5 comes with other control bits, so the lane skips it.
  function automatic symbol_t fake_primitive(int pick);
    logic [23:0] code;
    logic [7:0] first;
    logic [3:0] ctrl;
    case (pick % 3)
      0: code = PRIM_SOF[23:0];
      1: code = PRIM_EOF[23:0];
      default: code = PRIM_BREAK[23:0];
    endcase
    first = 8'(rand32());
    if (first == 8'hBC) first = 8'h3C;
    ctrl = 4'b1000;
    if (chance(20)) begin
      first = 8'hBC;
      ctrl = 4'(rand_range(1, 15));
      if (ctrl == 4'b1000) ctrl = 4'b1100;
    end
    return make_symbol({first, code}, ctrl, 1'b1);
  endfunction

  // Put noise between frame dwords: skipped primitives, other control words, short valid gaps
  function automatic void push_noise(int lane, int percent);
    int kind;
    if (percent == 0 || !chance(percent)) return;
    if (fake_noise) begin
      lane_queue[lane].push_back(fake_primitive(rand_range(0, 2)));
      return;
    end
    kind = rand_range(0, 9);
    if (kind < 5) begin
      lane_queue[lane].push_back(make_symbol(PRIM_ALIGN, 4'b1000, 1'b1));
    end else if (kind < 7) begin
      lane_queue[lane].push_back(make_symbol(PRIM_NOTIFY ^ rand32() & 32'h00FF_0000, 4'b1000, 1'b1));
    end else if (kind < 8) begin
      lane_queue[lane].push_back(make_symbol(rand32(), 4'b0100, 1'b1));
    end else begin
      repeat (rand_range(1, 3)) lane_queue[lane].push_back(make_symbol(rand32(), 4'b0000, 1'b0));
    end
  endfunction

  // Build one frame on a lane. body counts the frame dwords ahead of the CRC,
  // hold the idle or gap cycles of END_SLOW and END_GAP.
  function automatic int build_frame(int lane, logic [7:0] type_byte, logic [23:0] dst, logic [23:0] src,
                                     logic [15:0] tag, logic [7:0] opcode, int body, int ending,
                                     int hold, int noise, longint start, bit droppable);
    frame_t frame;
    symbol_t symbol;
    logic [31:0] words[$];
    logic [31:0] crc;
    int id;
    int first;
    int position;
    int delivered;
    bit cut;
    int cut_position;
    logic [31:0] seen_words[11];

    id = frames.size();
    first = lane_queue[lane].size();

    // Build the frame dwords and their CRC
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < body; i++) begin
      logic [31:0] word;
      word = rand32();
      if (i == 0) word = {type_byte, dst};
      if (i == 1) word = {word[31:24], src};
      if (i == 4) word = {tag, word[15:0]};
      if (i == 9 && type_byte == SSP_COMMAND) word = {opcode, word[23:0]};
      words.push_back(word);
      crc = crc_step(crc, word);
    end

    // Start of frame
    symbol = make_symbol(PRIM_SOF, 4'b1000, 1'b1);
    symbol.frame = id;
    symbol.start = start;
    lane_queue[lane].push_back(symbol);

    // Frame dwords with noise between them
    for (int i = 0; i < body; i++) begin
      if (i > 0) push_noise(lane, noise);
      lane_queue[lane].push_back(make_symbol(words[i], 4'b0000, 1'b1));
    end

    // Ending
    case (ending)
      END_EOF, END_CRC: begin
        push_noise(lane, noise);
        lane_queue[lane].push_back(make_symbol(ending == END_CRC ? ~crc ^ (32'd1 << rand_range(0, 31)) : ~crc,
                                               4'b0000, 1'b1));
        lane_queue[lane].push_back(make_symbol(PRIM_EOF, 4'b1000, 1'b1));
      end
      END_BREAK: begin
        lane_queue[lane].push_back(make_symbol(PRIM_BREAK, 4'b1000, 1'b1));
      end
      END_GAP: begin
        repeat (hold) lane_queue[lane].push_back(make_symbol(rand32(), 4'b0000, 1'b0));
        lane_queue[lane].push_back(make_symbol(~crc, 4'b0000, 1'b1));
        lane_queue[lane].push_back(make_symbol(PRIM_EOF, 4'b1000, 1'b1));
      end
      END_SLOW: begin
        repeat (hold) lane_queue[lane].push_back(make_symbol(PRIM_ALIGN, 4'b1000, 1'b1));
        lane_queue[lane].push_back(make_symbol(~crc, 4'b0000, 1'b1));
        lane_queue[lane].push_back(make_symbol(PRIM_EOF, 4'b1000, 1'b1));
      end
      default: ;
    endcase

    // Walk the symbols as the lane will see them to find the ending and status
    delivered = 0;
    cut = 0;
    cut_position = -1;
    position = 0;
    for (int i = first + 1; i < lane_queue[lane].size() && !cut; i++) begin
      symbol_t walk;
      int low_run;
      bit ends_here;
      bit is_eof;
      walk = lane_queue[lane][i];
      position = i - first;
      ends_here = 0;
      is_eof = 0;
      if (!walk.valid) begin
        low_run = 1;
        for (int j = i - 1; j > first && !lane_queue[lane][j].valid; j--) low_run++;
        ends_here = low_run >= LANE_IDLE_CYCLES;
      end else if (walk.ctrl == 4'b0000) begin
        ends_here = delivered + 1 > FRAME_MAX_DWORDS;
        if (!ends_here) begin
          seen_words[delivered < 10 ? delivered : 10] = walk.data;
          delivered++;
        end
      end else if (walk.ctrl == 4'b1000 && walk.data == PRIM_BREAK) begin
        ends_here = 1;
      end else if (walk.ctrl == 4'b1000 && walk.data == PRIM_EOF) begin
        ends_here = 1;
        is_eof = 1;
      end
      if (ends_here && position >= FRAME_MAX_CYCLES - 8 && position <= FRAME_MAX_CYCLES + 8)
        fail($sformatf("test setup: frame on lane %0d ends next to the cycle limit", lane));
      if (position >= FRAME_MAX_CYCLES) begin
        cut = 1;
        cut_position = i;
      end else if (ends_here) begin
        cut_position = i;
        if (is_eof) break;
        cut = 1;
      end
    end

    // Fields come from the dwords that arrive, the CRC dword included
    frame.lane = lane;
    frame.code = code_of(seen_words[0][31:24]);
    frame.dst = seen_words[0][23:0];
    frame.src = seen_words[1][23:0];
    frame.tag = seen_words[4][31:16];
    frame.opcode = frame.code == CODE_COMMAND ? seen_words[9][31:24] : 8'h00;
    frame.dwords = delivered;
    frame.droppable = droppable;
    frame.sof_cycle = -1;
    frame.end_cycle = -1;
    frame.ord_first = -1;
    frame.ord_clean = 0;
    if (cut || ending == END_SOF)
      frame.status = STATUS_TRUNC;
    else if (delivered < FRAME_MIN_DWORDS)
      frame.status = STATUS_SHORT;
    else if (ending == END_CRC)
      frame.status = STATUS_CRC;
    else
      frame.status = STATUS_GOOD;
    if (cut_position < 0) cut_position = lane_queue[lane].size() - 1;
    lane_queue[lane][cut_position].ends = id;
    frames.push_back(frame);
    return id;
  endfunction

  // Frames and symbols are asked for here and built in order by the lane
  // driver, so that frame building is expanded in one place only
  localparam int REQUEST_FRAME = 0;
  localparam int REQUEST_IDLE = 1;
  localparam int REQUEST_WORDS = 2;
  localparam int REQUEST_EOF = 3;
  localparam int REQUEST_FAKES = 4;

  typedef struct packed {
    int kind;
    logic [2:0] lane;
    logic [7:0] type_byte;
    logic [23:0] dst;
    logic [23:0] src;
    logic [15:0] tag;
    logic [7:0] opcode;
    int body;
    int ending;
    int hold;
    int noise;
    longint start;
    bit droppable;
  } request_t;

  request_t requests[$];
  int next_frame;

  function automatic request_t frame_request(int lane, logic [7:0] type_byte, logic [23:0] dst, logic [23:0] src,
                                             logic [15:0] tag, logic [7:0] opcode, int body, int ending,
                                             int hold, int noise, longint start, bit droppable);
    request_t request;
    request.kind = REQUEST_FRAME;
    request.lane = 3'(lane);
    request.type_byte = type_byte;
    request.dst = dst;
    request.src = src;
    request.tag = tag;
    request.opcode = opcode;
    request.body = body;
    request.ending = ending;
    request.hold = hold;
    request.noise = noise;
    request.start = start;
    request.droppable = droppable;
    return request;
  endfunction

  function automatic int queue_frame(int lane, logic [7:0] type_byte, logic [23:0] dst, logic [23:0] src,
                                     logic [15:0] tag, logic [7:0] opcode, int body, int ending,
                                     int hold, int noise, longint start, bit droppable);
    requests.push_back(frame_request(lane, type_byte, dst, src, tag, opcode, body, ending, hold, noise, start,
                                     droppable));
    lane_open[lane] = ending == END_SOF;
    return next_frame++;
  endfunction

  function automatic void queue_symbols(int kind, int lane, int count, bit valid);
    request_t request;
    request = '0;
    request.kind = kind;
    request.lane = 3'(lane);
    request.body = count;
    request.hold = int'(valid);
    requests.push_back(request);
  endfunction

  function automatic void queue_idle(int lane, int count, bit valid);
    queue_symbols(REQUEST_IDLE, lane, count, valid);
  endfunction

  function automatic void build_requests();
    request_t request;
    while (requests.size() > 0) begin
      request = requests.pop_front();
      case (request.kind)
        REQUEST_FRAME:
          void'(build_frame(int'(request.lane), request.type_byte, request.dst, request.src, request.tag,
                            request.opcode, request.body, request.ending, request.hold, request.noise,
                            request.start, request.droppable));
        REQUEST_IDLE:
          repeat (request.body)
            lane_queue[request.lane].push_back(make_symbol(request.hold != 0 ? PRIM_ALIGN : 32'h0,
                                                           request.hold != 0 ? 4'b1000 : 4'b0000,
                                                           request.hold != 0));
        REQUEST_WORDS:
          repeat (request.body) lane_queue[request.lane].push_back(make_symbol(rand32(), 4'b0000, 1'b1));
        REQUEST_FAKES:
          for (int k = 0; k < request.body; k++) lane_queue[request.lane].push_back(fake_primitive(k));
        default:
          lane_queue[request.lane].push_back(make_symbol(PRIM_EOF, 4'b1000, 1'b1));
      endcase
    end
  endfunction

  // ------------------------------------------------------------------
  // Exchanges and traffic
  // ------------------------------------------------------------------

  typedef struct packed {
    logic [23:0] initiator;
    logic [23:0] target;
    logic [15:0] tag;
    longint due;
  } exchange_t;

  exchange_t open_exchanges[$];
  logic [23:0] initiators[4];
  logic [23:0] targets[8];
  bit traffic_on;
  int traffic_profile;
  int lane_rate[LANES];
  int noise_percent;
  int fault_percent;
  int data_max;
  int response_min;
  int response_max;
  int exchange_limit;

  function automatic void set_rates(int rate);
    for (int lane = 0; lane < LANES; lane++) lane_rate[lane] = rate;
  endfunction

  function automatic logic [10:0] fold_of(logic [63:0] identity);
    return identity[21:11] ^ identity[32:22] ^ identity[43:33] ^ identity[54:44] ^ {2'b00, identity[63:55]};
  endfunction

  // Pick the tag that puts an exchange in a chosen bank and set
  function automatic logic [15:0] tag_for(logic [23:0] initiator, logic [23:0] target, int bank, int set);
    logic [63:0] identity;
    logic [10:0] wanted;
    identity = {initiator, target, 5'(rand32()), 11'h000};
    wanted = {8'(set), 3'(bank)};
    return {identity[15:11], wanted ^ fold_of(identity)};
  endfunction

  function automatic int fault_ending(output int body);
    int pick;
    pick = rand_range(0, 3);
    case (pick)
      0: begin body = rand_range(6, 20); return END_CRC; end
      1: begin body = rand_range(0, 5); return END_EOF; end
      2: begin body = rand_range(0, 20); return END_BREAK; end
      default: begin body = rand_range(0, 20); return END_SOF; end
    endcase
  endfunction

  // One frame of mixed traffic: exchanges in the right direction, strays and faults
  function automatic void generate_mixed(int lane);
    int pick;
    int body;
    int ending;
    int which;
    exchange_t exchange;
    logic [7:0] type_byte;
    logic [23:0] dst;
    logic [23:0] src;
    logic [15:0] tag;
    logic [7:0] opcode;

    pick = rand_range(0, 99);
    ending = END_EOF;
    opcode = 8'(rand32());
    tag = 16'(rand32());
    src = targets[rand_range(0, 7)];
    dst = initiators[rand_range(0, 3)];
    type_byte = SSP_OTHER;
    body = rand_range(6, 14);

    if (lane < 4) begin
      if (pick < 35 && open_exchanges.size() < exchange_limit) begin
        // COMMAND, now and then with the tag of an open exchange
        if (open_exchanges.size() > 0 && chance(5)) begin
          which = rand_range(0, open_exchanges.size() - 1);
          exchange = open_exchanges[which];
          exchange.due = cycle + rand_range(response_min, response_max);
          open_exchanges[which] = exchange;
        end else begin
          exchange.initiator = initiators[lane];
          exchange.target = targets[rand_range(0, 7)];
          exchange.tag = 16'(rand32());
          exchange.due = cycle + rand_range(response_min, response_max);
          open_exchanges.push_back(exchange);
        end
        type_byte = SSP_COMMAND;
        src = exchange.initiator;
        dst = exchange.target;
        tag = exchange.tag;
        body = 13;
      end else if (pick < 70 && open_exchanges.size() > 0) begin
        exchange = open_exchanges[rand_range(0, open_exchanges.size() - 1)];
        type_byte = SSP_DATA;
        src = exchange.initiator;
        dst = exchange.target;
        tag = exchange.tag;
        body = 6 + rand_range(1, data_max);
      end else if (pick < 85) begin
        type_byte = SSP_DATA;
        src = initiators[lane];
        dst = targets[rand_range(0, 7)];
        body = 6 + rand_range(1, data_max);
      end else begin
        type_byte = chance(50) ? SSP_TASK : SSP_OTHER;
      end
    end else begin
      which = -1;
      foreach (open_exchanges[i]) if (which < 0 && open_exchanges[i].due <= cycle) which = i;
      if (which >= 0 && pick < 60) begin
        exchange = open_exchanges[which];
        if (!chance(5)) open_exchanges.delete(which);
        type_byte = SSP_RESPONSE;
        src = exchange.target;
        dst = exchange.initiator;
        tag = exchange.tag;
        body = 12;
      end else if (pick < 50 && open_exchanges.size() > 0) begin
        exchange = open_exchanges[rand_range(0, open_exchanges.size() - 1)];
        type_byte = SSP_DATA;
        src = exchange.target;
        dst = exchange.initiator;
        tag = exchange.tag;
        body = 6 + rand_range(1, data_max);
      end else if (pick < 75 && open_exchanges.size() > 0) begin
        exchange = open_exchanges[rand_range(0, open_exchanges.size() - 1)];
        type_byte = SSP_XFER_RDY;
        src = exchange.target;
        dst = exchange.initiator;
        tag = exchange.tag;
        body = 9;
      end else if (pick < 85) begin
        type_byte = SSP_RESPONSE;
        body = 12;
      end else begin
        type_byte = SSP_OTHER;
      end
    end

    if (chance(fault_percent)) ending = fault_ending(body);
    void'(queue_frame(lane, type_byte, dst, src, tag, opcode, body, ending, 0, noise_percent, 0, 0));
    if (chance(30)) queue_idle(lane, rand_range(1, 6), chance(70));
  endfunction

  // Short frames for the throughput runs: short status or a minimum DATA frame
  function automatic void generate_fast(int lane);
    if (chance(60))
      void'(queue_frame(lane, SSP_DATA, targets[rand_range(0, 7)], initiators[lane % 4], 16'(rand32()), 8'h00,
                        rand_range(0, 3), END_EOF, 0, 0, 0, 0));
    else
      void'(queue_frame(lane, SSP_DATA, targets[rand_range(0, 7)], initiators[lane % 4], 16'(rand32()), 8'h00,
                        6, END_EOF, 0, 0, 0, 0));
  endfunction

  // Frames that are never looked up
  function automatic void generate_plain(int lane);
    logic [7:0] type_byte;
    case (rand_range(0, 3))
      0: type_byte = SSP_XFER_RDY;
      1: type_byte = SSP_TASK;
      2: type_byte = SSP_OTHER;
      default: type_byte = 8'h02;
    endcase
    void'(queue_frame(lane, type_byte, targets[rand_range(0, 7)], initiators[lane % 4], 16'(rand32()), 8'h00,
                      rand_range(6, 16), chance(10) ? END_CRC : END_EOF, 0, noise_percent, 0, 0));
  endfunction

  function automatic void generate_traffic();
    if (!traffic_on || sof_hold) return;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_rate[lane] > 0 && lane_queue[lane].size() == 0 && (rand32() % 1000) < lane_rate[lane]) begin
        case (traffic_profile)
          PROFILE_FAST: generate_fast(lane);
          PROFILE_PLAIN: generate_plain(lane);
          default: generate_mixed(lane);
        endcase
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Reference table, histogram and counters
  // ------------------------------------------------------------------

  typedef struct packed {
    bit valid;
    logic [52:0] key;
    logic [47:0] stamp;
    logic [7:0] opcode;
    logic [15:0] count;
  } way_t;

  typedef struct packed {
    logic [63:0] data;
    int frame;
  } record_t;

  way_t table_ways[LANES][SETS][2];
  int unsigned hist_model[LANES][HIST_BINS];
  int unsigned counter_model[LANES][COUNTERS];
  int certain_timeouts[LANES];
  record_t record_queue[LANES][$];
  logic [63:0] early_records[LANES][$];
  bit records_may_drop;
  int records_dropped[LANES];
  longint record_count;
  longint lat_beats;
  longint ord_beats;
  logic [31:0] timeout_setting;
  bit enable_setting;

  function automatic int hist_bin_of(logic [31:0] latency);
    int top;
    int raw_bin;
    if (latency == 0) return 0;
    if (latency == 1) return 1;
    top = 0;
    for (int i = 0; i < 32; i++) if (latency[i]) top = i;
    raw_bin = 2 * top + int'(latency[top - 1]);
    return raw_bin < HIST_BINS ? raw_bin : HIST_BINS - 1;
  endfunction

  function automatic void clear_model();
    for (int bank = 0; bank < LANES; bank++) begin
      for (int set = 0; set < SETS; set++) begin
        table_ways[bank][set][0] = '0;
        table_ways[bank][set][1] = '0;
      end
      for (int bin = 0; bin < HIST_BINS; bin++) hist_model[bank][bin] = 0;
      for (int n = 0; n < COUNTERS; n++) counter_model[bank][n] = 0;
      certain_timeouts[bank] = 0;
      records_dropped[bank] = 0;
      record_queue[bank].delete();
      early_records[bank].delete();
    end
  endfunction

  // A record can leave on lat_ while its descriptor still waits in the ord_
  // output stage, so records seen before the reference made them wait here
  function automatic void match_early_record(int bank, record_t record);
    if (early_records[bank].size() == 0) begin
      record_queue[bank].push_back(record);
    end else if (early_records[bank][0] == record.data) begin
      void'(early_records[bank].pop_front());
    end else if (records_may_drop) begin
      records_dropped[bank]++;
    end else begin
      fail($sformatf("record mismatch bank %0d: seen %h before its lookup, expected %h (%s)", bank,
                     early_records[bank][0], record.data, describe_frame(record.frame)));
      void'(early_records[bank].pop_front());
    end
  endfunction

  // Apply one lookup in release order, as the banks do
  function automatic void model_lookup(int id, longint raw);
    frame_t frame;
    logic [23:0] initiator;
    logic [23:0] target;
    logic [63:0] identity;
    logic [10:0] index;
    logic [52:0] key;
    logic [47:0] stamp;
    int bank;
    int set;
    int hit;
    bit free[2];
    longint age[2];
    record_t record;
    logic [47:0] latency;

    frame = frames[id];
    initiator = frame.lane < 4 ? frame.src : frame.dst;
    target = frame.lane < 4 ? frame.dst : frame.src;
    identity = {initiator, target, frame.tag};
    index = identity[10:0] ^ fold_of(identity);
    bank = int'(index[2:0]);
    set = int'(index[10:3]);
    key = identity[63:11];
    stamp = 48'(raw);
    counter_model[bank][CNT_LOOKUPS]++;

    // Retire expired ways
    for (int way = 0; way < 2; way++) begin
      free[way] = !table_ways[bank][set][way].valid;
      age[way] = longint'((stamp - table_ways[bank][set][way].stamp) & 48'hFFFF_FFFF_FFFF);
      if (table_ways[bank][set][way].valid && age[way] > longint'(timeout_setting)) begin
        table_ways[bank][set][way].valid = 0;
        free[way] = 1;
        counter_model[bank][CNT_TIMEOUTS]++;
        certain_timeouts[bank]++;
      end
    end

    hit = -1;
    for (int way = 0; way < 2; way++) begin
      if (table_ways[bank][set][way].valid && table_ways[bank][set][way].key == key) begin
        if (hit >= 0) fail("reference table holds one key twice");
        hit = way;
      end
    end

    case (frame.code)
      CODE_COMMAND: begin
        if (hit >= 0) begin
          table_ways[bank][set][hit].stamp = stamp;
          table_ways[bank][set][hit].opcode = frame.opcode;
          table_ways[bank][set][hit].count = 0;
          counter_model[bank][CNT_REUSED]++;
        end else begin
          int way;
          if (free[0]) way = 0;
          else if (free[1]) way = 1;
          else begin
            way = age[1] > age[0] ? 1 : 0;
            counter_model[bank][CNT_REPLACED]++;
          end
          table_ways[bank][set][way].valid = 1;
          table_ways[bank][set][way].key = key;
          table_ways[bank][set][way].stamp = stamp;
          table_ways[bank][set][way].opcode = frame.opcode;
          table_ways[bank][set][way].count = 0;
          counter_model[bank][CNT_ALLOCS]++;
        end
      end
      CODE_DATA: begin
        if (hit >= 0) begin
          if (table_ways[bank][set][hit].count != 16'hFFFF) table_ways[bank][set][hit].count++;
          counter_model[bank][CNT_DATA_HITS]++;
        end else begin
          counter_model[bank][CNT_DATA_MISSES]++;
        end
      end
      CODE_RESPONSE: begin
        if (hit >= 0) begin
          latency = stamp - table_ways[bank][set][hit].stamp;
          record.data = {table_ways[bank][set][hit].count > 31 ? 5'd31 : 5'(table_ways[bank][set][hit].count),
                         3'(bank), table_ways[bank][set][hit].opcode, frame.tag, latency[31:0]};
          record.frame = id;
          record_count++;
          match_early_record(bank, record);
          table_ways[bank][set][hit].valid = 0;
          counter_model[bank][CNT_RESP_HITS]++;
          if (hist_model[bank][hist_bin_of(latency[31:0])] != 32'hFFFF_FFFF)
            hist_model[bank][hist_bin_of(latency[31:0])]++;
        end else begin
          counter_model[bank][CNT_RESP_MISSES]++;
        end
      end
      default: fail("reference lookup of a frame that is not looked up");
    endcase
  endfunction

  // Ways that the sweeper may already have retired
  function automatic int expirable_ways(int bank, longint now, longint margin);
    int count;
    count = 0;
    for (int set = 0; set < SETS; set++)
      for (int way = 0; way < 2; way++)
        if (table_ways[bank][set][way].valid &&
            longint'((48'(now) - table_ways[bank][set][way].stamp) & 48'hFFFF_FFFF_FFFF) > longint'(timeout_setting) + margin)
          count++;
    return count;
  endfunction

  // ------------------------------------------------------------------
  // Time base, offsets and order
  // ------------------------------------------------------------------

  typedef struct packed {
    longint pin;
    logic [47:0] value;
  } load_t;

  load_t loads[$];
  bit stamp_known;
  longint stamp_offset;
  bit stamp_reference_known;
  longint stamp_reference;
  bit load_skew_known;
  longint load_skew;
  bit load_pending;
  logic [47:0] load_pending_value;
  longint load_pending_at;
  bit load_pending_dropped;
  bit order_started;
  longint order_last_raw;
  int order_last_lane;
  longint core_release_cycle;
  int core_low_cycles;
  int core_resets;

  function automatic longint raw_of(int id);
    return frames[id].sof_cycle + stamp_offset;
  endfunction

  // Stamp that ord_ must show for a raw stamp, from the loads of this reset epoch
  function automatic logic [47:0] output_stamp(longint raw, logic [47:0] seen);
    logic [47:0] result;
    longint boundary;
    result = 48'(raw);
    if (loads.size() == 0) return result;

    // Learn the skew between the load pin and the lane pins once
    if (!load_skew_known) begin
      boundary = loads[0].pin + stamp_offset;
      if (raw < boundary - 20) return result;
      if (raw <= boundary + 20) begin
        fail("test setup: a frame was stamped next to the first load");
        return seen;
      end
      load_skew = longint'(48'(loads[0].value + 48'(raw) - seen)) - boundary;
      load_skew_known = 1;
      $display("  offset boundary: a load at the pin in cycle t applies to SOFs at the lane pins from cycle t + (%0d)",
               load_skew);
      if (load_skew < -16 || load_skew > 16) fail($sformatf("load boundary %0d cycles from the pin", load_skew));
    end

    foreach (loads[k]) begin
      boundary = loads[k].pin + stamp_offset + load_skew;
      if (raw >= boundary) result = loads[k].value + 48'(raw - boundary);
    end
    return result;
  endfunction

  // ------------------------------------------------------------------
  // Output monitors
  // ------------------------------------------------------------------

  bit ord_valid_previous;
  bit ord_ready_previous;
  logic [127:0] ord_data_previous;
  longint ord_head_first;
  bit ord_head_clean;
  bit lat_valid_previous;
  bit lat_ready_previous;
  logic [63:0] lat_data_previous;
  longint lat_head_first;
  int lat_head_outstanding;
  bit latency_probe;
  int latency_max;
  int latency_samples;
  longint residence_max;
  int lane_drops[LANES];
  int unsigned lane_model[LANES][COUNTERS];

  // Throughput window
  bit window_start;
  bit window_on;
  int window_first_gap;
  int window_last_gap;
  int window_cycles;
  int window_length;
  int window_beats;
  int window_lane_beats[LANES];
  int window_writes[LANES];

  function automatic int outstanding_records();
    int total;
    total = 0;
    for (int bank = 0; bank < LANES; bank++) total += record_queue[bank].size();
    return total;
  endfunction

  function automatic bit descriptor_matches(int id, logic [127:0] seen, logic [47:0] want_stamp);
    frame_t frame;
    frame = frames[id];
    if (seen[47:0] != want_stamp) return 0;
    if (seen[50:48] != frame.lane) return 0;
    if (seen[127:126] != frame.status) return 0;
    if (frame.dwords >= 1 && (seen[53:51] != frame.code || seen[77:54] != frame.dst)) return 0;
    if (frame.dwords >= 2 && seen[101:78] != frame.src) return 0;
    if (frame.dwords >= 5 && seen[117:102] != frame.tag) return 0;
    if (frame.dwords >= 1 && frame.code != CODE_COMMAND && seen[125:118] != 8'h00) return 0;
    if (frame.dwords >= 10 && frame.code == CODE_COMMAND && seen[125:118] != frame.opcode) return 0;
    return 1;
  endfunction

  function automatic string describe(logic [127:0] d);
    return $sformatf("ts %h lane %0d type %0d dst %h src %h tag %h opcode %h status %0d", d[47:0], d[50:48],
                     d[53:51], d[77:54], d[101:78], d[117:102], d[125:118], d[127:126]);
  endfunction

  function automatic string describe_frame(int id);
    frame_t frame;
    frame = frames[id];
    return $sformatf("frame %0d lane %0d type %0d dst %h src %h tag %h opcode %h status %0d dwords %0d sof cycle %0d",
                     id, frame.lane, frame.code, frame.dst, frame.src, frame.tag, frame.opcode, frame.status,
                     frame.dwords, frame.sof_cycle);
  endfunction

  // Counters 1, 2 and 14 count frames, whether or not the FIFO kept them
  function automatic void count_status(int lane, int id);
    if (frames[id].status == STATUS_CRC) lane_model[lane][CNT_CRC]++;
    if (frames[id].status == STATUS_TRUNC) lane_model[lane][CNT_TRUNC]++;
    if (frames[id].status == STATUS_SHORT) lane_model[lane][CNT_SHORT]++;
  endfunction

  function automatic void check_beat(logic [127:0] seen);
    int lane;
    int id;
    longint raw;
    logic [47:0] want;
    bit lookup;

    lane = int'(seen[50:48]);
    ord_beats++;

    // Learn the stamp offset from the first beat of a reset epoch
    if (!stamp_known) begin
      if (expected_queue[lane].size() == 0) begin
        fail($sformatf("unexpected descriptor %s", describe(seen)));
        return;
      end
      if (loads.size() > 0) fail("test setup: a load came before the first descriptor");
      id = expected_queue[lane][0];
      stamp_offset = longint'(seen[47:0]) - frames[id].sof_cycle;
      stamp_known = 1;

      // A SOF on the pins in cycle p is stamped p - r - 1, r being the first
      // cycle in which core_rst_n is sampled high
      if (stamp_offset != -core_release_cycle - 1)
        fail($sformatf("SOF in cycle %0d stamped %0d, expected %0d with core_rst_n sampled high from cycle %0d",
                       frames[id].sof_cycle, seen[47:0], frames[id].sof_cycle - core_release_cycle - 1,
                       core_release_cycle));
      if (!stamp_reference_known) begin
        stamp_reference = stamp_offset + core_release_cycle;
        stamp_reference_known = 1;
        $display("  time base: stamp = lane pin cycle + (%0d), %0d cycles after core reset release",
                 stamp_offset, stamp_reference);
      end else if (stamp_offset + core_release_cycle - stamp_reference > 1 ||
                   stamp_offset + core_release_cycle - stamp_reference < -1) begin
        fail($sformatf("time base did not restart at 0: %0d cycles from release, first epoch %0d",
                       stamp_offset + core_release_cycle, stamp_reference));
      end
    end

    // Drop the lane's descriptors that a full FIFO may have lost
    while (expected_queue[lane].size() > 0) begin
      id = expected_queue[lane][0];
      if (!frames[id].droppable) break;
      raw = raw_of(id);
      if (descriptor_matches(id, seen, output_stamp(raw, seen[47:0]))) break;
      void'(expected_queue[lane].pop_front());
      lane_drops[lane]++;
      count_status(lane, id);
    end

    if (expected_queue[lane].size() == 0) begin
      fail($sformatf("unexpected descriptor %s", describe(seen)));
      return;
    end

    id = expected_queue[lane].pop_front();
    raw = raw_of(id);
    want = output_stamp(raw, seen[47:0]);
    if (!descriptor_matches(id, seen, want)) begin
      fail($sformatf("descriptor mismatch\n    seen     %s\n    expected %s, stamp %h (raw %0d)", describe(seen),
                     describe_frame(id), want, raw));
    end

    // Order on {raw stamp, lane}
    if (order_started && (raw < order_last_raw || (raw == order_last_raw && lane <= order_last_lane)))
      fail($sformatf("order: raw stamp %0d lane %0d after raw stamp %0d lane %0d", raw, lane, order_last_raw,
                     order_last_lane));
    order_started = 1;
    order_last_raw = raw;
    order_last_lane = lane;

    frames[id].ord_first = ord_head_first;
    frames[id].ord_clean = ord_head_clean;
    if (frames[id].end_cycle >= 0 && cycle - frames[id].end_cycle > residence_max)
      residence_max = cycle - frames[id].end_cycle;

    // Mirror the lane counters
    lane_model[lane][CNT_FRAMES]++;
    count_status(lane, id);

    if (window_on) begin
      window_beats++;
      window_lane_beats[lane]++;
    end

    lookup = frames[id].status == STATUS_GOOD &&
             (frames[id].code == CODE_COMMAND || frames[id].code == CODE_DATA || frames[id].code == CODE_RESPONSE);
    if (lookup) model_lookup(id, raw);
  endfunction

  function automatic void check_record(logic [63:0] seen);
    int bank;
    record_t expected;
    int latency;
    bank = int'(seen[58:56]);
    lat_beats++;
    // A record queue that overflowed loses records, so skip up to the match
    if (records_may_drop) begin
      int match;
      match = -1;
      foreach (record_queue[bank][k]) if (match < 0 && record_queue[bank][k].data == seen) match = k;
      if (match > 0) begin
        repeat (match) void'(record_queue[bank].pop_front());
        records_dropped[bank] += match;
      end
    end
    if (record_queue[bank].size() == 0) begin
      if (early_records[bank].size() >= 4) fail($sformatf("unexpected record %h (bank %0d)", seen, bank));
      else early_records[bank].push_back(seen);
      return;
    end
    expected = record_queue[bank].pop_front();
    if (expected.data != seen) begin
      fail($sformatf("record mismatch bank %0d: seen latency %0d tag %h opcode %h count %0d, expected latency %0d tag %h opcode %h count %0d (%s)",
                     bank, seen[31:0], seen[47:32], seen[55:48], seen[63:59], expected.data[31:0],
                     expected.data[47:32], expected.data[55:48], expected.data[63:59], describe_frame(expected.frame)));
      return;
    end

    // Uncontended lookup latency from the port times
    if (latency_probe && lat_head_first >= 0 && lat_head_outstanding == 1 && frames[expected.frame].ord_clean) begin
      latency = int'((lat_head_first - LAT_DEPTH) - (frames[expected.frame].ord_first - ORD_DEPTH));
      latency_samples++;
      if (latency > latency_max) latency_max = latency;
      $display("  lookup latency bank %0d: %0d cycles (ord_valid cycle %0d, lat_valid cycle %0d)", bank, latency,
               frames[expected.frame].ord_first, lat_head_first);
      if (latency > LATENCY_LIMIT) fail($sformatf("lookup latency %0d above %0d", latency, LATENCY_LIMIT));
    end
  endfunction

  // Reset of the core domain: what the bench expects to be lost
  function automatic void flush_core_state();
    for (int lane = 0; lane < LANES; lane++) begin
      expected_queue[lane].delete();
      lane_drops[lane] = 0;
      for (int n = 0; n < COUNTERS; n++) lane_model[lane][n] = 0;
    end
    clear_model();
    loads.delete();
    open_exchanges.delete();
    stamp_known = 0;
    order_started = 0;
    ord_beats = 0;
    lat_beats = 0;
    timeout_setting = TIMEOUT_RESET;
    enable_setting = 1;
  endfunction

  bit raw_valid_history[4];
  logic [287:0] raw_history[4];
  bit raw_reset_seen;

  always @(posedge core_clk) begin : monitor
    bit quiet;

    // Core reset seen at the pin
    if (!core_rst_n) begin
      core_low_cycles++;
      sof_blackout = 1;
      if (core_low_cycles == 5) flush_core_state();
    end else begin
      if (core_low_cycles > 0) begin
        core_release_cycle = cycle;
        core_resets++;
      end
      core_low_cycles = 0;
      if (sof_blackout && cycle >= core_release_cycle + 8) sof_blackout = 0;
    end
    quiet = core_low_cycles >= 5 || (core_resets > 0 && cycle <= core_release_cycle + 2);

    // No valid while the core domain is in reset
    if (quiet && ord_valid) fail("ord_valid high while the core domain is in reset");
    if (quiet && lat_valid) fail("lat_valid high while the core domain is in reset");

    // ord_ handshakes
    if (!quiet && core_rst_n) begin
      if (ord_valid_previous && !ord_ready_previous && (!ord_valid || ord_data != ord_data_previous))
        fail("ord_ changed before its transfer");
      if (lat_valid_previous && !lat_ready_previous && (!lat_valid || lat_data != lat_data_previous))
        fail("lat_ changed before its transfer");
      if (ord_valid && !(ord_valid_previous && !ord_ready_previous)) begin
        ord_head_first = cycle;
        ord_head_clean = !ord_valid_previous;
      end
      if (lat_valid && !(lat_valid_previous && !lat_ready_previous)) begin
        lat_head_first = lat_valid_previous ? -1 : cycle;
        lat_head_outstanding = outstanding_records();
      end
      if (ord_valid && ord_ready) check_beat(ord_data);
      if (lat_valid && lat_ready) check_record(lat_data);
    end
    ord_valid_previous = ord_valid;
    ord_ready_previous = ord_ready;
    ord_data_previous = ord_data;
    lat_valid_previous = lat_valid;
    lat_ready_previous = lat_ready;
    lat_data_previous = lat_data;

    // Throughput window counts cycles with ord_ready high
    if (window_start) begin
      window_cycles = 0;
      window_beats = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        window_lane_beats[lane] = 0;
        window_writes[lane] = 0;
      end
      window_first_gap = -1;
      window_last_gap = -1;
      window_on = 1;
      window_start = 0;
    end
    if (window_on && ord_ready) begin
      if (!ord_valid && window_first_gap < 0) window_first_gap = window_cycles;
      if (!ord_valid) window_last_gap = window_cycles;
      window_cycles++;
      if (window_cycles >= window_length) window_on = 0;
    end

    // Raw-trace bus: what the pins took two edges ago
    if (raw_valid_history[(cycle - 2) & 3] && raw_out != raw_history[(cycle - 2) & 3]) begin
      if (core_low_cycles > 0 || (core_resets > 0 && cycle <= core_release_cycle + 4)) begin
        if (!raw_reset_seen) $display("  note: raw_out differs from raw_in two cycles back while core_rst_n acts");
        raw_reset_seen = 1;
      end else begin
        fail($sformatf("raw_out %h, raw_in two cycles back %h", raw_out, raw_history[(cycle - 2) & 3]));
      end
    end
    raw_history[cycle & 3] = raw_in;
    raw_valid_history[cycle & 3] = cycle >= 2;
  end

  // ------------------------------------------------------------------
  // Core-domain drivers
  // ------------------------------------------------------------------

  int ord_ready_percent;
  int lat_ready_percent;
  longint ord_stall_from;
  longint ord_stall_until;
  longint lat_stall_from;
  longint lat_stall_until;
  bit raw_random;

  function automatic void start_frame(int id);
    int lane;
    lane = frames[id].lane;
    frames[id].sof_cycle = cycle;
    if (enable_setting && !sof_blackout) expected_queue[lane].push_back(id);
  endfunction

  always @(posedge core_clk) begin : driver
    symbol_t symbol;
    bit take;
    logic [287:0] raw_next;

    // Time-base load
    if (load_pending && cycle >= load_pending_at) begin
      tbase_load <= 1'b1;
      tbase_value <= load_pending_value;
      load_pending = 0;
      if (!load_pending_dropped) begin
        load_t load;
        load.pin = cycle;
        load.value = load_pending_value;
        loads.push_back(load);
      end
    end else begin
      tbase_load <= 1'b0;
      tbase_value <= 48'(rand32());
    end

    // Lanes
    generate_traffic();
    build_requests();
    for (int lane = 0; lane < LANES; lane++) begin
      take = 0;
      if (lane_queue[lane].size() > 0) begin
        symbol = lane_queue[lane][0];
        take = 1;
        if (symbol.frame >= 0 && (sof_blackout || cycle < symbol.start)) take = 0;
      end
      if (take) begin
        void'(lane_queue[lane].pop_front());
        if (symbol.frame >= 0) start_frame(symbol.frame);
        if (symbol.ends >= 0) begin
          frames[symbol.ends].end_cycle = cycle;
          if (window_on) window_writes[lane]++;
        end
      end else begin
        symbol = lane_idle_low[lane] ? make_symbol(32'h0, 4'b0000, 1'b0) : make_symbol(PRIM_ALIGN, 4'b1000, 1'b1);
      end
      lane_data[32 * lane +: 32] <= symbol.data;
      lane_ctrl[4 * lane +: 4] <= symbol.ctrl;
      lane_valid[lane] <= symbol.valid;
    end

    // Ready inputs are random while the core domain is in reset
    if (!core_rst_n) begin
      ord_ready <= rand32() % 2;
      lat_ready <= rand32() % 2;
    end else begin
      ord_ready <= (cycle + 1 >= ord_stall_from && cycle + 1 < ord_stall_until) ? 1'b0 : chance(ord_ready_percent);
      lat_ready <= (cycle + 1 >= lat_stall_from && cycle + 1 < lat_stall_until) ? 1'b0 : chance(lat_ready_percent);
    end

    // Raw-trace bus
    if (raw_random) begin
      for (int word = 0; word < 9; word++) raw_next[32 * word +: 32] = rand32();
      raw_in <= raw_next;
    end
  end

  function automatic void schedule_load(logic [47:0] value, longint at, bit dropped);
    load_pending = 1;
    load_pending_value = value;
    load_pending_at = at;
    load_pending_dropped = dropped;
  endfunction

  // ------------------------------------------------------------------
  // AHB-Lite master
  // ------------------------------------------------------------------

  localparam int CHECK_NONE = 0;
  localparam int CHECK_OKAY = 1;
  localparam int CHECK_VALUE = 2;
  localparam int CHECK_ERROR = 3;

  typedef struct packed {
    bit write;
    int check;
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] mask;
    int id;
  } ahb_request_t;

  ahb_request_t ahb_requests[$];
  ahb_request_t address_phase;
  ahb_request_t data_phase;
  bit address_active;
  bit data_active;
  int ahb_issued;
  int ahb_retired;
  logic [31:0] ahb_data[int];
  bit ahb_error[int];
  bit ahb_lost[int];
  longint ahb_started[int];
  longint ahb_finished[int];
  int data_phase_cycles;
  int hclk_since_release;
  int offer_from;
  longint hclk_release;
  int hclk_in_reset;
  int hresets_checked;
  int hreset_falls;
  bit hreadyout_low_seen;
  bit hresp_previous;
  bit hreadyout_previous;
  int ahb_core_longest;

  function automatic ahb_request_t ahb_request(bit write, int check, logic [11:0] address, logic [31:0] value,
                                               logic [31:0] mask, int id);
    ahb_request_t request;
    request.write = write;
    request.check = check;
    request.address = address;
    request.value = value;
    request.mask = mask;
    request.id = id;
    return request;
  endfunction

  function automatic int ahb_issue(bit write, int check, logic [11:0] address, logic [31:0] value,
                                   logic [31:0] mask);
    ahb_requests.push_back(ahb_request(write, check, address, value, mask, ahb_issued));
    return ahb_issued++;
  endfunction

  // Check one finished access and follow the settings that it wrote
  function automatic void ahb_retire(ahb_request_t request, logic [31:0] data, bit error, bit lost);
    ahb_data[request.id] = data;
    ahb_error[request.id] = error;
    ahb_lost[request.id] = lost;
    ahb_finished[request.id] = hcycle;
    ahb_retired++;
    if (lost) return;
    if (request.address >= 12'h010 && hcycle - ahb_started[request.id] > ahb_core_longest)
      ahb_core_longest = int'(hcycle - ahb_started[request.id]);
    case (request.check)
      CHECK_OKAY, CHECK_VALUE:
        if (error) fail($sformatf("%s of %h answered ERROR", request.write ? "write" : "read", request.address));
      CHECK_ERROR:
        if (!error) fail($sformatf("%s of %h answered OKAY during a core reset", request.write ? "write" : "read",
                                   request.address));
      default: ;
    endcase
    if (request.check == CHECK_VALUE && !error && (data & request.mask) != (request.value & request.mask))
      fail($sformatf("register %h reads %h, expected %h", request.address, data, request.value));
    if (request.write && !error) begin
      if (request.address == REG_TIMEOUT) timeout_setting = request.value;
      if (request.address == REG_CTRL) enable_setting = request.value[0];
    end
  endfunction

  function automatic void take_request();
    address_phase = ahb_requests.pop_front();
    address_active = 1;
    ahb_started[address_phase.id] = hcycle;
  endfunction

  // Drop the bus as soon as hresetn falls, since the master shares it. The
  // power-up reset is left out so that no run's random stream depends on the
  // simulator's start values.
  always @(negedge hresetn) begin : ahb_master_reset
    if ($realtime > 0) begin
      hreset_falls++;
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_hwrite <= 1'b0;
      ahb_hwdata <= rand32();
    end
  end

  // Check that the slave is ready while in reset. It enters reset at the
  // first edge that samples hresetn low, so the check starts at the second.
  always @(posedge hclk) begin : hreadyout_monitor
    if (hresetn) begin
      hclk_in_reset = 0;
      hreadyout_low_seen = 0;
    end else begin
      hclk_in_reset++;
      if (hclk_in_reset == 2) hresets_checked++;
      if (hclk_in_reset >= 2 && !ahb_hreadyout && !hreadyout_low_seen) begin
        hreadyout_low_seen = 1;
        fail($sformatf("ahb_hreadyout low at hclk %0d, %0d edges after hresetn fell", hcycle, hclk_in_reset));
      end
    end
  end

  always @(posedge hclk) begin : ahb_master
    if (!hresetn) begin
      // Abandon every transfer in reset
      if (data_active) ahb_retire(data_phase, 32'h0, 1'b1, 1'b1);
      if (address_active) ahb_retire(address_phase, 32'h0, 1'b1, 1'b1);
      address_active = 0;
      data_active = 0;
      hclk_since_release = 0;
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_hwrite <= 1'b0;
      if (hresp_previous && ahb_hresp && hcycle > 3) fail("ahb_hresp high while hresetn is low");
    end else begin
      if (hclk_since_release < 1000000) hclk_since_release++;
      if (hclk_since_release == 1) hclk_release = hcycle;

      // Response shape: ERROR takes two cycles, an idle slave answers at once
      if (hclk_since_release > 4) begin
        if (ahb_hresp && ahb_hreadyout && !(hresp_previous && !hreadyout_previous))
          fail("ERROR response without its first cycle");
        if (hresp_previous && !hreadyout_previous && !(ahb_hresp && ahb_hreadyout))
          fail("ERROR response first cycle not followed by its second");
        if (!data_active && (!ahb_hreadyout || ahb_hresp)) fail("slave not ready with no transfer in its data phase");
      end
      if (data_active && !ahb_hreadyout) begin
        data_phase_cycles++;
        if (data_phase_cycles == 2000) fail($sformatf("access to %h never completed", data_phase.address));
      end

      // The slave takes a transfer from the fourth edge that samples hresetn
      // high, so nothing is offered before that edge
      if (ahb_hreadyout || data_phase_cycles >= 2000) begin
        if (data_active) ahb_retire(data_phase, ahb_hrdata, ahb_hresp, data_phase_cycles >= 2000);
        data_phase_cycles = 0;
        data_active = address_active;
        data_phase = address_phase;
        address_active = 0;
        if (ahb_requests.size() > 0 && hclk_since_release >= offer_from) take_request();
        ahb_hsel <= address_active;
        ahb_htrans <= address_active ? 2'b10 : 2'b00;
        ahb_hwrite <= address_active && address_phase.write;
        ahb_haddr <= address_active ? address_phase.address : 12'(rand32() & 32'hFFC);
        ahb_hwdata <= (data_active && data_phase.write) ? data_phase.value : rand32();
      end else if (!data_active && !address_active && ahb_requests.size() > 0 && hclk_since_release >= offer_from) begin
        // Offer an access on an idle bus while HREADY is low. It is then
        // held until HREADY is high, as AHB-Lite allows.
        take_request();
        ahb_hsel <= 1'b1;
        ahb_htrans <= 2'b10;
        ahb_hwrite <= address_phase.write;
        ahb_haddr <= address_phase.address;
      end
    end
    hresp_previous = ahb_hresp;
    hreadyout_previous = ahb_hreadyout;
  end

  task automatic ahb_wait(int id);
    wait (ahb_retired > id);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    ahb_wait(ahb_issue(1, CHECK_OKAY, address, value, 0));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    int id;
    id = ahb_issue(0, CHECK_OKAY, address, 0, 0);
    ahb_wait(id);
    value = ahb_data[id];
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] want, logic [31:0] mask);
    ahb_wait(ahb_issue(0, CHECK_VALUE, address, want, mask));
  endtask

  task automatic reg_expect_error(bit write, logic [11:0] address);
    ahb_wait(ahb_issue(write, CHECK_ERROR, address, 32'h1234_5678, 0));
  endtask

  function automatic logic [11:0] counter_address(int lane, int n);
    return 12'h100 + 12'(lane * 'h40) + 12'(n * 4);
  endfunction

  function automatic logic [11:0] hist_address(int bank, int bin);
    return 12'h800 + 12'(bank * 'h100) + 12'(bin * 4);
  endfunction

  // ------------------------------------------------------------------
  // Common steps
  // ------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_hclk(int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic pulse_core_reset(real length_ns);
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_hreset(real length_ns);
    hresetn = 1'b0;
    #(length_ns);
    hresetn = 1'b1;
  endtask

  function automatic int pending_frames();
    int total;
    total = requests.size();
    for (int lane = 0; lane < LANES; lane++) begin
      total += lane_queue[lane].size();
      foreach (expected_queue[lane][i]) if (!frames[expected_queue[lane][i]].droppable) total++;
    end
    return total;
  endfunction

  // A task is expanded at each of its calls, so the longer steps run in one
  // service process and are expanded once
  localparam int SERVICE_DRAIN = 1;
  localparam int SERVICE_READY = 2;
  localparam int SERVICE_COUNTERS = 3;
  localparam int SERVICE_HISTOGRAM = 4;
  localparam int SERVICE_SETTLE = 5;

  int service_command;
  int service_argument;
  bit service_flag;
  bit service_busy = 0;
  string service_label;

  task automatic run_service(int command, int argument, bit flag);
    service_command = command;
    service_argument = argument;
    service_flag = flag;
    service_busy = 1;
    wait (!service_busy);
  endtask

  task automatic drain(string where);
    service_label = where;
    run_service(SERVICE_DRAIN, 0, 0);
  endtask

  task automatic wait_core_ready();
    run_service(SERVICE_READY, 0, 0);
  endtask

  task automatic check_counters(bit [7:0] lane_mask, bit swept);
    run_service(SERVICE_COUNTERS, int'(lane_mask), swept);
  endtask

  task automatic check_histogram(bit [7:0] bank_mask, bit beyond);
    run_service(SERVICE_HISTOGRAM, int'(bank_mask), beyond);
  endtask

  task automatic settle_table(int idle);
    run_service(SERVICE_SETTLE, idle, 0);
  endtask

  // Wait for the core domain to leave reset and the banks to clear their tables
  task automatic core_ready_body();
    logic [31:0] value;
    int polls;
    polls = 0;
    value = 1;
    while (value[0] && polls < 100) begin
      reg_read(REG_CORE_STATE, value);
      polls++;
    end
    if (value[0]) fail("CORE_STATE still shows the core domain in reset");
    while (cycle < core_release_cycle + TABLE_CLEAR_CYCLES + 40) @(posedge core_clk);
  endtask

  // Let every queued frame, descriptor and record come out
  task automatic drain_body();
    int waited;
    int idle;
    int ord_idle;
    longint last_lat;
    longint last_ord;
    traffic_on = 0;
    ord_ready_percent = 100;
    lat_ready_percent = 100;
    ord_stall_until = 0;
    lat_stall_until = 0;
    waited = 0;
    idle = 0;
    ord_idle = 0;
    last_lat = lat_beats;
    last_ord = ord_beats;

    // Close frames that a fault left waiting for the next SOF
    for (int lane = 0; lane < LANES; lane++)
      if (lane_open[lane])
        void'(queue_frame(lane, SSP_OTHER, 24'h0, 24'h0, 16'h0, 8'h00, 0, END_EOF, 0, 0, 0, 0));

    while (waited < 30000) begin
      @(posedge core_clk);
      waited++;
      if (lat_beats != last_lat) idle = 0;
      else idle++;
      if (ord_beats != last_ord) ord_idle = 0;
      else ord_idle++;
      last_lat = lat_beats;
      last_ord = ord_beats;
      if (pending_frames() == 0 && (outstanding_records() == 0 || (records_may_drop && idle > 200)) && idle > 20 &&
          ord_idle > 50)
        break;
    end
    if (pending_frames() != 0) begin
      fail($sformatf("%s: %0d frames never came out on ord_", service_label, pending_frames()));
      for (int lane = 0; lane < LANES; lane++)
        if (expected_queue[lane].size() > 0) $display("    waiting: %s", describe_frame(expected_queue[lane][0]));
    end

    // What is still queued was dropped
    for (int lane = 0; lane < LANES; lane++) begin
      while (expected_queue[lane].size() > 0 && frames[expected_queue[lane][0]].droppable) begin
        count_status(lane, expected_queue[lane].pop_front());
        lane_drops[lane]++;
      end
    end
    for (int bank = 0; bank < LANES; bank++) begin
      if (record_queue[bank].size() > 0 && !records_may_drop)
        fail($sformatf("%s: %0d records of bank %0d never came out", service_label, record_queue[bank].size(), bank));
      records_dropped[bank] += record_queue[bank].size();
      record_queue[bank].delete();
      if (early_records[bank].size() > 0)
        fail($sformatf("%s: record %h of bank %0d matches no lookup", service_label, early_records[bank][0], bank));
      early_records[bank].delete();
    end
  endtask

  // Compare every counter of the lanes in the mask with the reference
  task automatic counters_body(bit [7:0] lane_mask, bit swept);
    logic [31:0] value;
    int unsigned want;
    int low;
    int high;
    longint now;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lane_mask[lane]) continue;
      for (int n = 0; n < COUNTERS; n++) begin
        reg_read(counter_address(lane, n), value);
        case (n)
          CNT_FRAMES, CNT_CRC, CNT_TRUNC, CNT_SHORT: want = lane_model[lane][n];
          CNT_FIFO_DROPS: want = lane_drops[lane];
          CNT_REC_DROPS: want = records_dropped[lane];
          15: want = 0;
          default: want = counter_model[lane][n];
        endcase
        if (n == CNT_TIMEOUTS) begin
          now = cycle + stamp_offset;
          low = certain_timeouts[lane] + (swept ? expirable_ways(lane, now, 1500) : 0);
          high = certain_timeouts[lane] + expirable_ways(lane, now, 0);
          if (int'(value) < low || int'(value) > high)
            fail($sformatf("lane %0d counter %0d reads %0d, expected %0d to %0d", lane, n, value, low, high));
        end else if (value != want) begin
          fail($sformatf("lane %0d counter %0d reads %0d, expected %0d", lane, n, value, want));
        end
      end
    end
    reg_expect(REG_ORD_COUNT, 32'(ord_beats), 32'hFFFF_FFFF);
    reg_expect(REG_LAT_COUNT, 32'(lat_beats), 32'hFFFF_FFFF);
  endtask

  task automatic histogram_body(bit [7:0] bank_mask, bit beyond);
    for (int bank = 0; bank < LANES; bank++) begin
      if (!bank_mask[bank]) continue;
      for (int bin = 0; bin < HIST_BINS; bin++) reg_expect(hist_address(bank, bin), hist_model[bank][bin], 32'hFFFF_FFFF);
      if (beyond) begin
        reg_expect(hist_address(bank, HIST_BINS), 0, 32'hFFFF_FFFF);
        reg_expect(hist_address(bank, 63), 0, 32'hFFFF_FFFF);
      end
    end
  endtask

  // Retire in the reference what an idle sweeper must have retired by now
  task automatic settle_body(int idle);
    longint now;
    longint age;
    wait_cycles(idle);
    now = cycle + stamp_offset;
    for (int bank = 0; bank < LANES; bank++) begin
      for (int set = 0; set < SETS; set++) begin
        for (int way = 0; way < 2; way++) begin
          if (!table_ways[bank][set][way].valid) continue;
          age = longint'((48'(now) - table_ways[bank][set][way].stamp) & 48'hFFFF_FFFF_FFFF);
          if (age > longint'(timeout_setting) + 1000) begin
            table_ways[bank][set][way].valid = 0;
            counter_model[bank][CNT_TIMEOUTS]++;
            certain_timeouts[bank]++;
          end else if (age > longint'(timeout_setting)) begin
            fail("test setup: a way is next to its timeout while the table settles");
          end
        end
      end
    end
  endtask

  initial begin : service
    service_busy = 0;
    forever begin
      wait (service_busy);
      case (service_command)
        SERVICE_DRAIN: drain_body();
        SERVICE_READY: core_ready_body();
        SERVICE_COUNTERS: counters_body(service_argument[7:0], service_flag);
        SERVICE_HISTOGRAM: histogram_body(service_argument[7:0], service_flag);
        SERVICE_SETTLE: settle_body(service_argument);
        default: ;
      endcase
      service_busy = 0;
    end
  end

  task automatic power_on(real core_ns, real h_ns);
    fork
      begin
        #(h_ns);
        hresetn = 1'b1;
      end
      begin
        #(core_ns);
        core_rst_n = 1'b1;
      end
    join
    wait_core_ready();
  endtask

  // Send one frame of an exchange from the side that owns the lane
  function automatic int send_frame(int lane, logic [7:0] type_byte, logic [23:0] initiator, logic [23:0] target,
                                    logic [15:0] tag, logic [7:0] opcode, longint start);
    int body;
    case (type_byte)
      SSP_COMMAND: body = 13;
      SSP_RESPONSE: body = 12;
      default: body = 7;
    endcase
    if (lane < 4)
      return queue_frame(lane, type_byte, target, initiator, tag, opcode, body, END_EOF, 0, 0, start, 0);
    else
      return queue_frame(lane, type_byte, initiator, target, tag, opcode, body, END_EOF, 0, 0, start, 0);
  endfunction

  function automatic bit lanes_empty();
    if (requests.size() > 0) return 0;
    for (int lane = 0; lane < LANES; lane++) if (lane_queue[lane].size() > 0) return 0;
    return 1;
  endfunction

  task automatic wait_lanes_empty();
    while (!lanes_empty()) @(posedge core_clk);
  endtask

  // Throughput over a window of cycles with ord_ready high
  task automatic measure_window(int length);
    window_length = length;
    window_start = 1;
    wait (!window_start);
    wait (!window_on);
  endtask

  // ------------------------------------------------------------------
  // Test: sustained workload, throughput and lookup latency
  // ------------------------------------------------------------------

  real rate_all;
  real rate_pair;

  task automatic backlog_run(string name, int stall, int rates[LANES], bit keep_writing, int length,
                             output real rate);
    int pair_beats;
    traffic_profile = PROFILE_FAST;
    for (int lane = 0; lane < LANES; lane++) lane_rate[lane] = rates[lane];
    ord_stall_from = cycle + 2;
    ord_stall_until = cycle + 2 + stall;
    traffic_on = 1;
    while (cycle < ord_stall_until - 1) @(posedge core_clk);
    if (!keep_writing) traffic_on = 0;
    measure_window(length);
    rate = real'(window_beats) / real'(window_cycles);
    pair_beats = window_lane_beats[0] + window_lane_beats[1];
    $display("  %s: %0d beats in %0d cycles = %0.3f per cycle (lanes 0 and 1 gave %0d), empty cycles from %0d to %0d",
             name, window_beats, window_cycles, rate, pair_beats, window_first_gap, window_last_gap);
    drain(name);
  endtask

  task automatic probe_latency();
    logic [23:0] initiator;
    logic [23:0] target;
    logic [15:0] tag;
    traffic_on = 0;
    drain("before latency probes");
    latency_probe = 1;
    for (int round = 0; round < 2; round++) begin
      for (int bank = 0; bank < LANES; bank++) begin
        initiator = initiators[bank % 4];
        target = targets[bank];
        tag = tag_for(initiator, target, bank, rand_range(0, SETS - 1));
        void'(send_frame(bank % 4, SSP_COMMAND, initiator, target, tag, 8'h28, cycle + 1));
        wait_cycles(60);
        void'(send_frame(4 + bank % 4, SSP_RESPONSE, initiator, target, tag, 8'h00, cycle + 1));
        wait_cycles(60);
      end
    end
    drain("latency probes");
    latency_probe = 0;
  endtask

  task automatic ord_count_midway();
    logic [31:0] value;
    longint count_start;
    longint count_end;
    count_start = ord_beats;
    reg_read(REG_ORD_COUNT, value);
    count_end = ord_beats;
    if (longint'(value) < count_start - 2 || longint'(value) > count_end + 2)
      fail($sformatf("ORD_COUNT %0d outside %0d to %0d in mid-traffic", value, count_start, count_end));
  endtask

  task automatic test_workload();
    real power_from_ns;
    real power_to_ns;
    int rates[LANES];
    real one_lane;
    real one_lane_writing;
    real write_rate;

    power_on(100.0, 60.0);
    $display("workload: sustained mixed traffic on every lane");
    traffic_profile = PROFILE_MIXED;
    set_rates(250);
    traffic_on = 1;
    wait_cycles(200);
    power_from_ns = $realtime;
    repeat (6) begin
      wait_cycles(1000);
      ord_count_midway();
      reg_write(REG_SCRATCH, rand32());
      $display("  cycle %0d: %0d descriptors, %0d records", cycle, ord_beats, lat_beats);
    end
    power_to_ns = $realtime;
    drain("mixed traffic");

    $display("workload: every lane backlogged after an ord_ready stall");
    for (int lane = 0; lane < LANES; lane++) rates[lane] = 750;
    backlog_run("every lane", 1400, rates, 1, 1024, rate_all);

    $display("workload: lanes 0 and 1 backlogged after an ord_ready stall");
    for (int lane = 0; lane < LANES; lane++) rates[lane] = lane < 2 ? 1000 : 30;
    backlog_run("lanes 0 and 1", 1300, rates, 1, 1024, rate_pair);
    if (window_lane_beats[0] + window_lane_beats[1] <= window_beats / 2)
      fail("test setup: lanes 0 and 1 gave less than half of the window");

    $display("workload: one lane backlogged");
    for (int lane = 0; lane < LANES; lane++) rates[lane] = lane == 0 ? 1000 : 0;
    backlog_run("lane 0 alone, still writing", 1300, rates, 1, 200, one_lane_writing);
    write_rate = real'(window_writes[0]) / real'(window_cycles);
    $display("  one-lane drain %0.3f per cycle with its own write rate %0.3f", one_lane_writing, write_rate);
    if (one_lane_writing < 1.0 - write_rate - 0.03) fail("one backlogged lane drains slower than 1 less its write rate");
    backlog_run("lane 0 alone, no writes", 1300, rates, 0, 200, one_lane);
    $display("  one-lane drain %0.3f per cycle with no writes", one_lane);
    if (one_lane < 0.97) fail("one backlogged lane without writes drains below one a cycle");

    $display("workload: uncontended lookups on every bank");
    probe_latency();

    $display("workload: sustained mixed traffic again");
    traffic_profile = PROFILE_MIXED;
    set_rates(300);
    traffic_on = 1;
    wait_cycles(5000);
    drain("mixed traffic");
    check_counters(8'hFF, 0);
    check_histogram(8'h0F, 0);

    $display("merge rate every lane backlogged: %0.3f", rate_all);
    $display("merge rate lanes 0 and 1 backlogged: %0.3f", rate_pair);
    $display("one-lane drain: %0.3f (writing at %0.3f), %0.3f (no writes)", one_lane_writing, write_rate, one_lane);
    $display("FIGURE merge_per_cycle %0.3f", rate_all < rate_pair ? rate_all : rate_pair);
    if (latency_samples == 0) fail("no uncontended lookup latency was measured");
    $display("FIGURE lookup_latency_cycles %0d", latency_max);
    $display("FIGURE power_from_ns %0.0f", power_from_ns);
    $display("FIGURE power_to_ns %0.0f", power_to_ns);
  endtask

  // ------------------------------------------------------------------
  // Test: order with stalls, idle lanes, enables and a full FIFO
  // ------------------------------------------------------------------

  task automatic test_order();
    int id;
    int drops_before[LANES];
    power_on(100.0, 60.0);
    records_may_drop = 1;

    $display("order: mixed traffic, idle lanes, random ord_ready and lat_ready");
    traffic_profile = PROFILE_MIXED;
    noise_percent = 5;
    fault_percent = 8;
    data_max = 60;
    set_rates(200);
    lane_rate[2] = 0;
    lane_rate[5] = 0;
    lane_idle_low[5] = 1;
    ord_ready_percent = 60;
    lat_ready_percent = 70;
    traffic_on = 1;
    wait_cycles(3000);

    $display("order: idle lanes wake up, long ord_ready stalls");
    lane_rate[2] = 400;
    lane_rate[5] = 100;
    lane_rate[6] = 0;
    for (int round = 0; round < 4; round++) begin
      ord_stall_from = cycle + 10;
      ord_stall_until = cycle + 10 + rand_range(100, 400);
      wait_cycles(700);
    end
    lane_rate[6] = 300;
    lane_idle_low[5] = 0;
    wait_cycles(2000);
    drain("mixed traffic");
    check_counters(8'hFF, 0);

    $display("order: lanes disabled through CTRL with a frame in progress");
    ord_ready_percent = 80;
    lat_ready_percent = 100;
    records_may_drop = 0;
    set_rates(150);
    traffic_on = 1;
    wait_cycles(1000);
    traffic_on = 0;
    wait_lanes_empty();
    id = queue_frame(3, SSP_DATA, targets[1], initiators[3], 16'h0bad, 8'h00, 14, END_SLOW, 1500, 0, cycle + 1, 0);
    wait_cycles(100);
    frames[id].status = STATUS_TRUNC;
    reg_write(REG_CTRL, 32'h0);
    wait_cycles(50);
    for (int lane = 0; lane < LANES; lane++)
      if (lane != 3)
        void'(queue_frame(lane, SSP_OTHER, targets[lane], initiators[lane % 4], 16'(lane), 8'h00, 8, END_EOF, 0, 0,
                          cycle + 1, 0));
    wait_lanes_empty();
    wait_cycles(50);
    reg_write(REG_CTRL, 32'h1);
    wait_cycles(50);
    traffic_on = 1;
    wait_cycles(1000);
    drain("enable");

    $display("order: lane 7 floods its FIFO during an ord_ready stall");
    ord_stall_from = cycle + 2;
    ord_stall_until = cycle + 2 + 1800;
    for (int count = 0; count < 300; count++)
      void'(queue_frame(7, SSP_OTHER, targets[0], initiators[3], 16'(count), 8'h00, 1, END_EOF, 0, 0, 0, 1));
    for (int count = 0; count < 20; count++)
      void'(queue_frame(count % 7, SSP_OTHER, targets[1], initiators[count % 4], 16'(count), 8'h00, 8, END_EOF, 0, 0,
                        0, 0));
    wait_cycles(1900);
    drain("flood");
    $display("  lane 7 dropped %0d of 300 descriptors", lane_drops[7]);
    if (lane_drops[7] == 0) fail("test setup: lane 7 never filled its FIFO");
    check_counters(8'hFF, 0);

    $display("order: every lane floods its FIFO during an ord_ready stall");
    for (int lane = 0; lane < LANES; lane++) drops_before[lane] = lane_drops[lane];
    ord_stall_from = cycle + 2;
    ord_stall_until = cycle + 2 + 1800;
    for (int count = 0; count < 300; count++)
      for (int lane = 0; lane < LANES; lane++)
        void'(queue_frame(lane, SSP_OTHER, targets[lane], initiators[lane % 4], 16'(count), 8'h00, 1, END_EOF, 0, 0, 0,
                          1));
    wait_cycles(1900);
    drain("flood on every lane");
    for (int lane = 0; lane < LANES; lane++) begin
      $display("  lane %0d dropped %0d of 300 descriptors", lane, lane_drops[lane] - drops_before[lane]);
      if (lane_drops[lane] == drops_before[lane]) fail($sformatf("test setup: lane %0d never filled its FIFO", lane));
    end
    check_counters(8'hFF, 0);
  endtask

  // ------------------------------------------------------------------
  // Test: frames cut without EOF
  // ------------------------------------------------------------------

  task automatic cut_case(int lane, string name, int body, int ending, int hold, bit tail);
    int id;
    while (requests.size() > 0 || lane_queue[lane].size() > 0) @(posedge core_clk);
    id = queue_frame(lane, SSP_DATA, targets[lane], initiators[lane % 4], 16'(rand32()), 8'h00, body, ending, hold,
                     2, cycle + 1, 0);
    if (tail) begin
      queue_symbols(REQUEST_WORDS, lane, 5, 1);
      queue_symbols(REQUEST_EOF, lane, 1, 1);
    end
    if (ending == END_SOF)
      void'(queue_frame(lane, SSP_COMMAND, targets[lane], initiators[lane % 4], 16'(rand32()), 8'h2a, 13, END_EOF, 0,
                        0, 0, 0));
    void'(queue_frame(lane, SSP_XFER_RDY, targets[lane], initiators[lane % 4], 16'(rand32()), 8'h00, 9, END_EOF, 0,
                      0, 0, 0));
    @(posedge core_clk);
    $display("  lane %0d: %s, expected status %0d", lane, name, frames[id].status);
  endtask

  task automatic test_cuts();
    longint stuck_sof;
    int stuck;
    power_on(100.0, 60.0);
    traffic_profile = PROFILE_MIXED;
    noise_percent = 3;
    set_rates(60);
    lane_rate[3] = 0;
    traffic_on = 1;
    wait_cycles(300);

    $display("cuts: each ending on lane 3 with the other lanes running");
    cut_case(3, "new SOF after 40 dwords", 40, END_SOF, 0, 0);
    cut_case(3, "new SOF straight after SOF", 0, END_SOF, 0, 0);
    cut_case(3, "BREAK after 40 dwords", 40, END_BREAK, 0, 0);
    cut_case(3, "BREAK after 3 dwords", 3, END_BREAK, 0, 0);
    cut_case(3, "300 dwords, cut at the 264th", 299, END_EOF, 0, 1);
    cut_case(3, "263 dwords with EOF", 262, END_EOF, 0, 0);
    cut_case(3, "264 dwords with EOF", 263, END_EOF, 0, 0);
    cut_case(3, "lane_valid low for 64 cycles", 40, END_GAP, 64, 1);
    cut_case(3, "lane_valid low for 63 cycles", 40, END_GAP, 63, 0);
    cut_case(3, "lane_valid low for 100 cycles", 12, END_GAP, 100, 1);
    cut_case(3, "short frame of 6 dwords", 5, END_EOF, 0, 0);
    cut_case(3, "frame of 7 dwords", 6, END_EOF, 0, 0);
    cut_case(3, "CRC dword alone", 0, END_EOF, 0, 0);
    cut_case(3, "CRC error", 20, END_CRC, 0, 0);
    cut_case(0, "BREAK after 10 dwords", 10, END_BREAK, 0, 0);
    cut_case(7, "lane_valid low for 70 cycles", 30, END_GAP, 70, 1);
    cut_case(6, "new SOF after 12 dwords", 12, END_SOF, 0, 0);
    cut_case(4, "400 dwords", 399, END_EOF, 0, 1);
    wait_lanes_empty();
    drain("cuts");
    check_counters(8'hFF, 0);

    $display("cuts: SOF, EOF and BREAK codes without K28.5 or with other control bits, on every lane");
    fake_noise = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      queue_symbols(REQUEST_FAKES, lane, 6, 1);
      void'(queue_frame(lane, SSP_COMMAND, targets[lane], initiators[lane % 4], 16'(rand32()), 8'h3B, 13, END_EOF, 0,
                        50, 0, 0));
      queue_symbols(REQUEST_FAKES, lane, 3, 1);
      void'(queue_frame(lane, SSP_DATA, targets[lane], initiators[lane % 4], 16'(rand32()), 8'h00, 24, END_CRC, 0, 50,
                        0, 0));
      void'(queue_frame(lane, SSP_OTHER, targets[lane], initiators[lane % 4], 16'(rand32()), 8'h00, 4, END_BREAK, 0,
                        50, 0, 0));
      queue_symbols(REQUEST_FAKES, lane, 3, 1);
      void'(queue_frame(lane, SSP_XFER_RDY, targets[lane], initiators[lane % 4], 16'(rand32()), 8'h00, 9, END_EOF, 0,
                        50, 0, 0));
      queue_symbols(REQUEST_FAKES, lane, 6, 1);
    end
    wait_lanes_empty();
    fake_noise = 0;
    drain("skipped control dwords");

    $display("cuts: primitives only for 2000 cycles, then EOF");
    set_rates(30);
    lane_rate[3] = 0;
    traffic_on = 1;
    cut_case(3, "2000 cycles of primitives", 12, END_SLOW, 2000, 0);
    wait_lanes_empty();

    $display("cuts: primitives only after SOF for 2300 cycles with lane_valid high");
    residence_max = 0;
    wait_lanes_empty();
    stuck = queue_frame(3, SSP_DATA, targets[3], initiators[3], 16'h5171, 8'h00, 12, END_SLOW, 2300, 0, cycle + 1, 0);
    wait_cycles(3000);
    traffic_on = 0;
    drain("cycle cut");
    stuck_sof = frames[stuck].sof_cycle;
    $display("  truncated descriptor left %0d cycles after its SOF, longest wait of any descriptor %0d cycles",
             frames[stuck].ord_first - stuck_sof, residence_max);
    if (frames[stuck].ord_first - stuck_sof > FRAME_MAX_CYCLES + 64)
      fail("the 2,048-cycle cut held the merge too long");
    if (residence_max > FRAME_MAX_CYCLES + 64) fail("a descriptor waited longer than the 2,048-cycle cut");
    check_counters(8'hFF, 0);
  endtask

  // ------------------------------------------------------------------
  // Test: time-base loads
  // ------------------------------------------------------------------

  task automatic load_quiet(logic [47:0] value);
    sof_hold = 1;
    wait_lanes_empty();
    wait_cycles(25);
    schedule_load(value, cycle + 1, 0);
    wait_cycles(25);
    sof_hold = 0;
  endtask

  task automatic test_offsets();
    logic [47:0] values[6];
    logic [23:0] initiator;
    logic [23:0] target;
    logic [15:0] tag;
    longint at;

    power_on(100.0, 60.0);
    traffic_profile = PROFILE_MIXED;
    response_min = 200;
    response_max = 1500;
    set_rates(250);
    traffic_on = 1;
    wait_cycles(800);

    $display("offsets: first load, with quiet lanes, fixes the boundary");
    load_quiet(48'h0123_4567_89AB);
    wait_cycles(600);

    $display("offsets: loads forward and backward in mid-traffic");
    for (int lane = 5; lane < LANES; lane++) lane_rate[lane] = 0;
    values[0] = 48'h0;
    values[1] = 48'hFFFF_FFFF_FE00;
    values[2] = 48'h7FFF_0000_0000;
    values[3] = 48'h0000_0000_0100;
    values[4] = 48'hA5A5_5A5A_A5A5;
    values[5] = 48'h0000_0001_0000;
    for (int k = 0; k < 6; k++) begin
      // Exchanges whose COMMAND and RESPONSE straddle the load
      initiator = initiators[k % 4];
      target = targets[k];
      tag = tag_for(initiator, target, k, rand_range(0, 255));
      void'(send_frame(k % 4, SSP_COMMAND, initiator, target, tag, 8'h88, cycle + 1));
      while (requests.size() + lane_queue[5].size() + lane_queue[6].size() + lane_queue[7].size() > 0)
        @(posedge core_clk);
      at = cycle + 150;
      schedule_load(values[k], at, 0);
      // SOFs on both sides of the load's boundary
      void'(queue_frame(5, SSP_OTHER, targets[0], initiators[0], 16'(k), 8'h00, 7, END_EOF, 0, 0,
                        at + load_skew - 1, 0));
      void'(queue_frame(6, SSP_OTHER, targets[0], initiators[0], 16'(k), 8'h00, 7, END_EOF, 0, 0,
                        at + load_skew, 0));
      void'(queue_frame(7, SSP_OTHER, targets[0], initiators[0], 16'(k), 8'h00, 7, END_EOF, 0, 0,
                        at + load_skew + 1, 0));
      wait_cycles(300);
      void'(send_frame(4 + k % 4, SSP_RESPONSE, initiator, target, tag, 8'h00, cycle + 1));
      wait_cycles(300);
    end
    drain("loads");

    $display("offsets: loads during an ord_ready stall, then one too many");
    traffic_on = 0;
    wait_cycles(400);
    ord_stall_from = cycle + 2;
    ord_stall_until = cycle + 2 + 3000;
    wait_cycles(50);

    // Fill the ord_ output stage so that a descriptor holds the root and the merged time
    for (int k = 0; k < 4; k++)
      void'(queue_frame(0, SSP_OTHER, targets[0], initiators[0], 16'(k), 8'h00, 8, END_EOF, 0, 0, cycle + 1, 0));
    wait_cycles(100);
    void'(queue_frame(1, SSP_OTHER, targets[1], initiators[1], 16'hA, 8'h00, 8, END_EOF, 0, 0, cycle + 1, 0));
    wait_cycles(100);
    schedule_load(48'h1000_0000_0000, cycle + 1, 0);
    wait_cycles(100);
    void'(queue_frame(2, SSP_OTHER, targets[2], initiators[2], 16'hB, 8'h00, 8, END_EOF, 0, 0, cycle + 1, 0));
    wait_cycles(100);
    schedule_load(48'h2000_0000_0000, cycle + 1, 0);
    wait_cycles(100);
    void'(queue_frame(3, SSP_OTHER, targets[3], initiators[3], 16'hC, 8'h00, 8, END_EOF, 0, 0, cycle + 1, 0));
    wait_cycles(100);
    schedule_load(48'h3000_0000_0000, cycle + 1, 0);
    wait_cycles(100);
    void'(queue_frame(4, SSP_OTHER, targets[4], initiators[0], 16'hD, 8'h00, 8, END_EOF, 0, 0, cycle + 1, 0));
    wait_cycles(100);
    schedule_load(48'h4000_0000_0000, cycle + 1, 1);
    wait_cycles(100);
    void'(queue_frame(5, SSP_OTHER, targets[5], initiators[1], 16'hE, 8'h00, 8, END_EOF, 0, 0, cycle + 1, 0));
    wait_cycles(100);
    reg_expect(REG_STATUS, 32'h1, 32'h1);
    reg_write(REG_STATUS, 32'h0);
    reg_expect(REG_STATUS, 32'h1, 32'h1);
    reg_write(REG_STATUS, 32'h1);
    reg_expect(REG_STATUS, 32'h0, 32'h1);
    drain("stalled loads");

    $display("offsets: mixed traffic with loads and random stalls");
    ord_ready_percent = 70;
    traffic_on = 1;
    for (int k = 0; k < 4; k++) begin
      wait_cycles(700);
      schedule_load(48'(rand32()) << rand_range(0, 16), cycle + 1, 0);
    end
    wait_cycles(700);
    drain("random loads");
    check_counters(8'hFF, 0);

    $display("offsets: a core reset empties the offset history");
    traffic_on = 1;
    wait_cycles(300);
    pulse_core_reset(RESET_MIN_NS);
    wait_core_ready();
    wait_cycles(500);
    traffic_on = 0;
    drain("after core reset");
  endtask

  // ------------------------------------------------------------------
  // Test: context table
  // ------------------------------------------------------------------

  task automatic test_table();
    logic [23:0] initiator;
    logic [23:0] target;
    logic [15:0] tags[4];
    int bank;
    int set;
    int sent;
    int lookups_before;

    power_on(100.0, 60.0);

    $display("table: timeouts under full load (TIMEOUT 3000)");
    reg_write(REG_TIMEOUT, 3000);
    reg_expect(REG_TIMEOUT, 3000, 32'hFFFF_FFFF);
    traffic_profile = PROFILE_MIXED;
    response_min = 500;
    response_max = 6000;
    exchange_limit = 200;
    data_max = 2;
    set_rates(1000);
    traffic_on = 1;
    wait_cycles(8000);
    drain("full load");
    $display("  bank 0: %0d lookups, %0d timeouts; %0d records in all", counter_model[0][CNT_LOOKUPS],
             certain_timeouts[0], record_count);
    check_counters(8'hFF, 0);
    settle_table(4500);
    check_counters(8'hFF, 0);

    $display("table: bursts of lookups to bank 5 at one credit");
    reg_write(REG_TIMEOUT, TIMEOUT_RESET);
    ord_stall_from = cycle + 2;
    ord_stall_until = cycle + 2 + 1200;
    sent = 0;
    for (int count = 0; count < 40; count++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        initiator = initiators[lane % 4];
        target = targets[rand_range(0, 7)];
        void'(send_frame(lane, count % 3 == 0 ? SSP_COMMAND : SSP_DATA, initiator, target,
                         tag_for(initiator, target, 5, rand_range(0, 255)), 8'h12, 0));
        sent++;
      end
    end
    while (cycle < ord_stall_until - 1) @(posedge core_clk);
    measure_window(400);
    $display("  %0d lookups sent to bank 5, %0d beats in the first %0d cycles after the stall", sent, window_beats,
             window_cycles);
    if (window_beats < 180) fail("bank 5 took fewer than one lookup every two cycles");
    drain("bank 5 bursts");
    if (counter_model[5][CNT_LOOKUPS] < sent) fail("test setup: bank 5 saw fewer lookups than were sent");
    check_counters(8'h20, 0);

    $display("table: shorter bursts of lookups to each other bank");
    for (bank = 0; bank < LANES; bank++) begin
      if (bank == 5) continue;
      lookups_before = counter_model[bank][CNT_LOOKUPS];
      ord_stall_from = cycle + 2;
      ord_stall_until = cycle + 2 + 400;
      sent = 0;
      for (int count = 0; count < 16; count++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          initiator = initiators[lane % 4];
          target = targets[rand_range(0, 7)];
          void'(send_frame(lane, count % 3 == 0 ? SSP_COMMAND : SSP_DATA, initiator, target,
                           tag_for(initiator, target, bank, rand_range(0, 255)), 8'h12, 0));
          sent++;
        end
      end
      while (cycle < ord_stall_until - 1) @(posedge core_clk);
      measure_window(160);
      $display("  bank %0d: %0d lookups sent, %0d beats in the first %0d cycles after the stall", bank, sent,
               window_beats, window_cycles);
      if (window_beats < 72) fail($sformatf("bank %0d took fewer than one lookup every two cycles", bank));
      drain("bank bursts");
      if (counter_model[bank][CNT_LOOKUPS] - lookups_before != sent)
        fail($sformatf("test setup: bank %0d saw %0d lookups, %0d were sent", bank,
                       counter_model[bank][CNT_LOOKUPS] - lookups_before, sent));
    end

    $display("table: DATA frames in step on every lane, each to another bank");
    ord_stall_from = cycle + 2;
    ord_stall_until = cycle + 2 + 600;
    for (int count = 0; count < 40; count++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        initiator = initiators[lane % 4];
        target = targets[lane];
        void'(send_frame(lane, SSP_DATA, initiator, target, tag_for(initiator, target, (lane + count) % LANES,
                                                                    rand_range(0, 255)), 8'h00,
                         count == 0 ? cycle + 2 : 0));
      end
    end
    while (cycle < ord_stall_until - 1) @(posedge core_clk);
    measure_window(256);
    $display("  %0d beats in %0d cycles with every bank looked up in turn", window_beats, window_cycles);
    if (real'(window_beats) < 0.97 * real'(window_cycles))
      fail("the ordered stream fell below one descriptor a cycle with lookups to every bank");
    drain("every bank");
    check_counters(8'hFF, 0);

    $display("table: tag reuse without RESPONSE");
    for (int round = 0; round < 3; round++) begin
      initiator = initiators[round];
      target = targets[round + 2];
      tags[0] = tag_for(initiator, target, round + 1, 17);
      void'(send_frame(round, SSP_COMMAND, initiator, target, tags[0], 8'h28, cycle + 1));
      repeat (3) void'(send_frame(round, SSP_DATA, initiator, target, tags[0], 8'h00, 0));
      wait_cycles(200);
      void'(send_frame(round, SSP_COMMAND, initiator, target, tags[0], 8'h2A, 0));
      repeat (2) void'(send_frame(4 + round, SSP_DATA, initiator, target, tags[0], 8'h00, 0));
      wait_cycles(200);
      void'(send_frame(4 + round, SSP_RESPONSE, initiator, target, tags[0], 8'h00, 0));
      wait_cycles(100);
      void'(send_frame(4 + round, SSP_RESPONSE, initiator, target, tags[0], 8'h00, 0));
      wait_cycles(100);
    end
    drain("tag reuse");

    $display("table: replacement in a full set, and a tie");
    bank = 6;
    set = 99;
    for (int k = 0; k < 3; k++) tags[k] = tag_for(initiators[k], targets[7], bank, set);
    void'(send_frame(0, SSP_COMMAND, initiators[0], targets[7], tags[0], 8'h01, cycle + 1));
    void'(send_frame(1, SSP_COMMAND, initiators[1], targets[7], tags[1], 8'h02, cycle + 1));
    wait_cycles(100);
    void'(send_frame(2, SSP_COMMAND, initiators[2], targets[7], tags[2], 8'h03, cycle + 1));
    wait_cycles(100);
    for (int k = 0; k < 3; k++) void'(send_frame(4 + k, SSP_RESPONSE, initiators[k], targets[7], tags[k], 8'h00, 0));
    wait_cycles(100);
    set = 100;
    for (int k = 0; k < 4; k++) tags[k] = tag_for(initiators[k], targets[6], bank, set);
    void'(send_frame(0, SSP_COMMAND, initiators[0], targets[6], tags[0], 8'h04, cycle + 1));
    wait_cycles(30);
    void'(send_frame(1, SSP_COMMAND, initiators[1], targets[6], tags[1], 8'h05, cycle + 1));
    wait_cycles(100);
    void'(send_frame(4, SSP_RESPONSE, initiators[0], targets[6], tags[0], 8'h00, cycle + 1));
    wait_cycles(100);
    void'(send_frame(2, SSP_COMMAND, initiators[2], targets[6], tags[2], 8'h06, cycle + 1));
    wait_cycles(100);
    void'(send_frame(3, SSP_COMMAND, initiators[3], targets[6], tags[3], 8'h07, cycle + 1));
    wait_cycles(100);
    for (int k = 1; k < 4; k++) void'(send_frame(4 + k, SSP_RESPONSE, initiators[k], targets[6], tags[k], 8'h00, 0));
    drain("replacement");

    $display("table: expired ways free a full set, DATA count saturates");
    reg_write(REG_TIMEOUT, 400);
    settle_table(2000);
    set = 101;
    for (int k = 0; k < 3; k++) tags[k] = tag_for(initiators[k], targets[5], bank, set);
    void'(send_frame(0, SSP_COMMAND, initiators[0], targets[5], tags[0], 8'h07, cycle + 1));
    void'(send_frame(1, SSP_COMMAND, initiators[1], targets[5], tags[1], 8'h08, cycle + 1));
    wait_cycles(600);
    void'(send_frame(2, SSP_COMMAND, initiators[2], targets[5], tags[2], 8'h09, cycle + 1));
    wait_cycles(50);
    void'(send_frame(4, SSP_RESPONSE, initiators[0], targets[5], tags[0], 8'h00, 0));
    void'(send_frame(5, SSP_RESPONSE, initiators[2], targets[5], tags[2], 8'h00, 0));
    drain("expiry");
    settle_table(2000);
    reg_write(REG_TIMEOUT, TIMEOUT_RESET);
    tags[3] = tag_for(initiators[3], targets[4], 2, 7);
    void'(send_frame(3, SSP_COMMAND, initiators[3], targets[4], tags[3], 8'h8A, cycle + 1));
    for (int count = 0; count < 40; count++)
      void'(send_frame(count % 2 == 0 ? 3 : 7, SSP_DATA, initiators[3], targets[4], tags[3], 8'h00, 0));
    void'(send_frame(7, SSP_RESPONSE, initiators[3], targets[4], tags[3], 8'h00, 0));
    drain("expiry and saturation");
    check_counters(8'hFF, 1);
    check_histogram(8'h64, 0);

    $display("table: a COMMAND before a core reset, its RESPONSE after");
    for (int k = 0; k < 4; k++) begin
      tags[k] = tag_for(initiators[k], targets[k], 2 * k, 3 + k);
      void'(send_frame(k, SSP_COMMAND, initiators[k], targets[k], tags[k], 8'h28, cycle + 1));
    end
    drain("before reset");
    pulse_core_reset(RESET_MIN_NS);
    for (int k = 0; k < 4; k++) void'(send_frame(4 + k, SSP_RESPONSE, initiators[k], targets[k], tags[k], 8'h00, 0));
    wait_core_ready();
    drain("after reset");
    for (int k = 0; k < 4; k++)
      if (counter_model[2 * k][CNT_RESP_MISSES] != 1) fail("test setup: RESPONSE after reset not looked up");
    check_counters(8'hFF, 0);
  endtask

  // ------------------------------------------------------------------
  // Test: sweeper against the merged time
  // ------------------------------------------------------------------

  task automatic test_sweeper();
    longint base;
    int command;
    int response;
    logic [23:0] initiator;
    logic [23:0] target;
    logic [15:0] tag;
    logic [15:0] tags[8];

    power_on(100.0, 60.0);
    reg_write(REG_TIMEOUT, 10000);

    $display("sweeper: COMMAND at 1,000, ord_ready low from 4,000 to 20,000, RESPONSE at 5,000");
    traffic_profile = PROFILE_PLAIN;
    set_rates(8);
    lane_rate[0] = 0;
    lane_rate[4] = 0;
    traffic_on = 1;
    base = cycle + 10;
    initiator = initiators[0];
    target = targets[0];
    tag = tag_for(initiator, target, 3, 200);
    command = send_frame(0, SSP_COMMAND, initiator, target, tag, 8'h2A, base + 1000);
    response = send_frame(4, SSP_RESPONSE, initiator, target, tag, 8'h00, base + 5000);
    ord_stall_from = base + 4000;
    ord_stall_until = base + 20000;
    while (cycle < base + 20100) @(posedge core_clk);
    traffic_on = 0;
    drain("sweeper stall");
    if (counter_model[3][CNT_RESP_HITS] != 1) fail("the RESPONSE after the stall did not hit");
    else $display("  RESPONSE hit with latency %0d", frames[response].sof_cycle - frames[command].sof_cycle);

    $display("sweeper: open COMMANDs age out with no later lookup");
    for (int k = 0; k < 8; k++) begin
      tags[k] = tag_for(initiators[k % 4], targets[k], k, 40 + k);
      void'(send_frame(k % 4, SSP_COMMAND, initiators[k % 4], targets[k], tags[k], 8'h08, cycle + 1 + 20 * k));
    end
    drain("open commands");
    wait_cycles(10000 + 2500);
    for (int k = 0; k < 8; k++)
      if (expirable_ways(k, cycle + stamp_offset, 1500) == 0) fail("test setup: no way old enough for the sweeper");
    check_counters(8'hFF, 1);
    for (int k = 0; k < 8; k++) begin
      logic [31:0] value;
      reg_read(counter_address(k, CNT_TIMEOUTS), value);
      if (value < 1) fail($sformatf("sweeper retired nothing in bank %0d", k));
    end
  endtask

  // ------------------------------------------------------------------
  // Test: lat_ready held low
  // ------------------------------------------------------------------

  task automatic test_latstall();
    real backlog_rate[2];
    longint previous;
    int rates[LANES];
    int drops;
    power_on(100.0, 60.0);
    records_may_drop = 1;

    $display("latstall: lat_ready low for 5,000 cycles with ord_ready high");
    traffic_profile = PROFILE_MIXED;
    response_min = 40;
    response_max = 300;
    data_max = 3;
    set_rates(350);
    traffic_on = 1;
    wait_cycles(500);
    residence_max = 0;
    lat_stall_from = cycle + 2;
    lat_stall_until = cycle + 2 + 5000;
    previous = ord_beats;
    wait_cycles(5000);
    $display("  %0d descriptors in 5,000 cycles, longest wait %0d cycles", ord_beats - previous, residence_max);
    if (residence_max > 200) fail("the ordered stream slowed while lat_ready was low");
    traffic_on = 0;
    drain("lat_ready stall");
    drops = 0;
    for (int bank = 0; bank < LANES; bank++) drops += records_dropped[bank];
    $display("  %0d records dropped", drops);
    if (drops == 0) fail("test setup: no record was dropped");
    check_counters(8'hFF, 0);
    check_histogram(8'hFF, 0);

    $display("latstall: the same backlog with lat_ready high and with lat_ready low");
    for (int lane = 0; lane < LANES; lane++) rates[lane] = 1000;
    response_min = 20;
    response_max = 200;
    for (int round = 0; round < 2; round++) begin
      traffic_profile = PROFILE_MIXED;
      for (int lane = 0; lane < LANES; lane++) lane_rate[lane] = rates[lane];
      if (round == 1) begin
        lat_stall_from = cycle + 2;
        lat_stall_until = cycle + 4000;
      end
      ord_stall_from = cycle + 2;
      ord_stall_until = cycle + 1400;
      traffic_on = 1;
      while (cycle < ord_stall_until - 1) @(posedge core_clk);
      measure_window(1024);
      backlog_rate[round] = real'(window_beats) / real'(window_cycles);
      $display("  lat_ready %s: %0d beats in %0d cycles, %0d records", round == 0 ? "high" : "low", window_beats,
               window_cycles, lat_beats);
      drain("backlog");
    end
    if (backlog_rate[1] < backlog_rate[0] - 0.005) fail("merge rate fell with lat_ready low");
  endtask

  // ------------------------------------------------------------------
  // Test: AHB-Lite registers
  // ------------------------------------------------------------------

  task automatic test_ahb();
    logic [31:0] value;
    logic [31:0] patterns[4];
    logic [11:0] unmapped[10];

    $display("ahb: hclk registers while the core domain is in reset");
    fork
      begin
        #(60.0);
        hresetn = 1'b1;
      end
    join
    wait_hclk(4);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    reg_expect(REG_SCRATCH, 0, 32'hFFFF_FFFF);
    reg_expect(REG_CORE_STATE, 1, 32'h1);
    reg_expect_error(0, REG_CTRL);
    reg_expect_error(1, REG_TIMEOUT);
    reg_expect_error(0, REG_ORD_COUNT);
    reg_expect_error(0, counter_address(3, 4));
    reg_expect_error(0, hist_address(2, 5));
    reg_write(REG_SCRATCH, 32'hCAFE_F00D);

    $display("ahb: core register access in the first cycle after CORE_STATE clears");
    core_rst_n = 1'b1;
    value = 1;
    while (value[0]) reg_read(REG_CORE_STATE, value);
    reg_expect(REG_TIMEOUT, TIMEOUT_RESET, 32'hFFFF_FFFF);
    while (cycle < core_release_cycle + TABLE_CLEAR_CYCLES + 40) @(posedge core_clk);

    $display("ahb: reset values");
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    reg_expect(REG_SCRATCH, 32'hCAFE_F00D, 32'hFFFF_FFFF);
    reg_expect(REG_CORE_STATE, 0, 32'h1);
    reg_expect(REG_CTRL, 1, 32'h1);
    reg_expect(REG_TIMEOUT, TIMEOUT_RESET, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 0, 32'h1);
    reg_expect(REG_HIST_BINS, HIST_BINS, 32'hFFFF_FFFF);
    reg_expect(REG_ORD_COUNT, 0, 32'hFFFF_FFFF);
    reg_expect(REG_LAT_COUNT, 0, 32'hFFFF_FFFF);
    check_counters(8'hFF, 0);
    check_histogram(8'hFF, 1);

    $display("ahb: read and write registers");
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'hA5A5_5A5A;
    patterns[2] = 32'h5A5A_A5A5;
    patterns[3] = 32'h0000_0000;
    for (int k = 0; k < 4; k++) begin
      reg_write(REG_SCRATCH, patterns[k]);
      reg_expect(REG_SCRATCH, patterns[k], 32'hFFFF_FFFF);
      reg_write(REG_TIMEOUT, patterns[k]);
      reg_expect(REG_TIMEOUT, patterns[k], 32'hFFFF_FFFF);
    end
    reg_write(REG_CTRL, 0);
    reg_expect(REG_CTRL, 0, 32'h1);
    reg_write(REG_CTRL, 1);
    reg_expect(REG_CTRL, 1, 32'h1);
    reg_write(REG_TIMEOUT, TIMEOUT_RESET);

    $display("ahb: read-only registers ignore writes");
    reg_write(REG_ID, 32'h0);
    reg_write(REG_CORE_STATE, 32'h1);
    reg_write(REG_HIST_BINS, 32'h7);
    reg_write(REG_ORD_COUNT, 32'h55);
    reg_write(REG_LAT_COUNT, 32'h55);
    reg_write(counter_address(2, 0), 32'h77);
    reg_write(hist_address(4, 3), 32'h77);
    reg_write(REG_STATUS, 32'h1);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    reg_expect(REG_CORE_STATE, 0, 32'h1);
    reg_expect(REG_HIST_BINS, HIST_BINS, 32'hFFFF_FFFF);
    reg_expect(REG_ORD_COUNT, 0, 32'hFFFF_FFFF);
    reg_expect(REG_LAT_COUNT, 0, 32'hFFFF_FFFF);
    reg_expect(counter_address(2, 0), 0, 32'hFFFF_FFFF);
    reg_expect(hist_address(4, 3), 0, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 0, 32'h1);

    $display("ahb: unmapped addresses");
    unmapped[0] = 12'h00C;
    unmapped[1] = 12'h028;
    unmapped[2] = 12'h0FC;
    unmapped[3] = counter_address(5, 15);
    unmapped[4] = 12'h300;
    unmapped[5] = 12'h400;
    unmapped[6] = 12'h7FC;
    unmapped[7] = hist_address(1, 48);
    unmapped[8] = hist_address(7, 63);
    unmapped[9] = 12'h02C;
    for (int k = 0; k < 10; k++) begin
      reg_write(unmapped[k], 32'hDEAD_BEEF);
      reg_expect(unmapped[k], 0, 32'hFFFF_FFFF);
    end
    reg_expect(REG_SCRATCH, 0, 32'hFFFF_FFFF);
    reg_expect(REG_TIMEOUT, TIMEOUT_RESET, 32'hFFFF_FFFF);

    $display("ahb: back-to-back accesses");
    void'(ahb_issue(1, CHECK_OKAY, REG_SCRATCH, 32'h1111_2222, 0));
    void'(ahb_issue(0, CHECK_VALUE, REG_SCRATCH, 32'h1111_2222, 32'hFFFF_FFFF));
    void'(ahb_issue(1, CHECK_OKAY, REG_TIMEOUT, 32'h0000_4444, 0));
    void'(ahb_issue(0, CHECK_VALUE, REG_TIMEOUT, 32'h0000_4444, 32'hFFFF_FFFF));
    void'(ahb_issue(0, CHECK_VALUE, REG_ID, ID_VALUE, 32'hFFFF_FFFF));
    void'(ahb_issue(1, CHECK_OKAY, REG_SCRATCH, 32'h3333_4444, 0));
    void'(ahb_issue(0, CHECK_VALUE, REG_HIST_BINS, HIST_BINS, 32'hFFFF_FFFF));
    void'(ahb_issue(0, CHECK_VALUE, REG_SCRATCH, 32'h3333_4444, 32'hFFFF_FFFF));
    void'(ahb_issue(1, CHECK_OKAY, REG_TIMEOUT, TIMEOUT_RESET, 0));
    void'(ahb_issue(0, CHECK_VALUE, 12'h00C, 0, 32'hFFFF_FFFF));
    void'(ahb_issue(0, CHECK_VALUE, REG_TIMEOUT, TIMEOUT_RESET, 32'hFFFF_FFFF));
    ahb_wait(ahb_issue(0, CHECK_VALUE, REG_CORE_STATE, 0, 32'h1));
    timeout_setting = TIMEOUT_RESET;
    $display("  longest core register access %0d hclk cycles", ahb_core_longest);

    $display("ahb: register writes and reads in mid-traffic");
    traffic_profile = PROFILE_MIXED;
    set_rates(300);
    traffic_on = 1;
    for (int k = 0; k < 20; k++) begin
      reg_write(REG_TIMEOUT, TIMEOUT_RESET + 32'(k));
      reg_expect(REG_TIMEOUT, TIMEOUT_RESET + 32'(k), 32'hFFFF_FFFF);
      reg_write(REG_SCRATCH, 32'(k));
      reg_write(REG_STATUS, 32'h1);
      ord_count_midway();
      reg_read(counter_address(k % 8, rand_range(0, 14)), value);
    end
    drain("mid-traffic");
    check_counters(8'hFF, 0);
    check_histogram(8'hFF, 1);

    $display("ahb: core register accesses during a core reset");
    core_rst_n = 1'b0;
    wait_hclk(8);
    reg_expect(REG_CORE_STATE, 1, 32'h1);
    reg_expect_error(0, REG_TIMEOUT);
    reg_expect_error(1, REG_CTRL);
    reg_expect_error(0, REG_HIST_BINS);
    reg_expect_error(0, counter_address(7, 0));
    reg_expect(REG_SCRATCH, 32'(19), 32'hFFFF_FFFF);
    core_rst_n = 1'b1;
    wait_core_ready();
    reg_expect(REG_TIMEOUT, TIMEOUT_RESET, 32'hFFFF_FFFF);
  endtask

  // ------------------------------------------------------------------
  // Test: resets
  // ------------------------------------------------------------------

  task automatic after_core_reset_checks();
    reg_expect(REG_CTRL, 1, 32'h1);
    reg_expect(REG_TIMEOUT, TIMEOUT_RESET, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 0, 32'h1);
  endtask

  // Core register access issued while the core domain leaves reset: either answer, nothing hangs
  task automatic access_at_core_release();
    logic [31:0] value;
    int id;
    id = ahb_issue(0, CHECK_NONE, REG_TIMEOUT, 0, 0);
    ahb_wait(id);
    if (!ahb_error[id] && ahb_data[id] != TIMEOUT_RESET)
      fail($sformatf("TIMEOUT read %h as the core left reset", ahb_data[id]));
    value = 1;
    while (value[0]) reg_read(REG_CORE_STATE, value);
    reg_write(REG_TIMEOUT, 32'h0000_9999);
    reg_expect(REG_TIMEOUT, 32'h0000_9999, 32'hFFFF_FFFF);
    reg_write(REG_TIMEOUT, TIMEOUT_RESET);
  endtask

  // Cut a write by hresetn in the cycle after its address phase
  task automatic write_cut_by_hreset(logic [11:0] address, logic [31:0] held, logic [31:0] written, real delay_ns);
    logic [31:0] value;
    int id;
    reg_write(address, held);
    @(posedge hclk);
    #(0.1);
    id = ahb_issue(1, CHECK_NONE, address, written, 0);
    wait (address_active && address_phase.id == id);
    @(posedge hclk);
    #(delay_ns);
    if (ahb_hreadyout) fail($sformatf("write to %h not taken before hresetn fell", address));
    pulse_hreset(RESET_MIN_NS);
    id = ahb_issue(0, CHECK_OKAY, address, 0, 0);
    ahb_wait(id);
    value = ahb_data[id];
    if (!ahb_error[id] && value != held && value != written)
      fail($sformatf("register %h reads %h after a write of %h cut by hresetn %0.1f ns after its address phase, expected %h or %h",
                     address, value, written, delay_ns, held, written));
    if (address == REG_TIMEOUT) timeout_setting = value;
    if (address == REG_CTRL) enable_setting = value[0];
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] previous;
    int id;
    int answered_error;
    int answered_okay;
    longint request_cycle;
    string access_names[4] = '{"TIMEOUT read", "TIMEOUT write", "CORE_STATE read", "TIMEOUT read"};

    $display("resets: both at 40 ns together from power-up");
    fork
      begin
        #(RESET_MIN_NS);
        hresetn = 1'b1;
      end
      begin
        #(RESET_MIN_NS);
        core_rst_n = 1'b1;
      end
    join
    wait_core_ready();
    after_core_reset_checks();
    reg_expect(REG_SCRATCH, 0, 32'hFFFF_FFFF);

    traffic_profile = PROFILE_MIXED;
    response_min = 100;
    response_max = 800;
    set_rates(300);
    ord_ready_percent = 85;
    records_may_drop = 1;
    traffic_on = 1;
    wait_cycles(1500);

    $display("resets: core_rst_n alone at 40 ns in mid-traffic");
    reg_write(REG_TIMEOUT, 32'h0000_7777);
    reg_write(REG_SCRATCH, 32'h0BAD_CAFE);
    wait_cycles(rand_range(100, 300));
    #(0.1 + real'(rand_range(0, 999)) / 1000.0);
    pulse_core_reset(RESET_MIN_NS);
    wait_core_ready();
    after_core_reset_checks();
    reg_expect(REG_SCRATCH, 32'h0BAD_CAFE, 32'hFFFF_FFFF);
    wait_cycles(1000);

    $display("resets: hresetn alone at 40 ns in mid-traffic, with a core write in flight");
    reg_write(REG_TIMEOUT, 32'h0000_5555);
    id = ahb_issue(1, CHECK_NONE, REG_TIMEOUT, 32'h0000_6666, 0);
    wait_hclk(3);
    #(0.7);
    pulse_hreset(RESET_MIN_NS);
    reg_expect(REG_SCRATCH, 0, 32'hFFFF_FFFF);
    reg_read(REG_TIMEOUT, value);
    if (value != 32'h0000_5555 && value != 32'h0000_6666)
      fail($sformatf("TIMEOUT %h after a write cut by hresetn", value));
    timeout_setting = value;
    reg_write(REG_TIMEOUT, TIMEOUT_RESET);
    wait_cycles(1000);

    $display("resets: both at 40 ns together in mid-traffic");
    fork
      pulse_core_reset(RESET_MIN_NS);
      begin
        #(3.3);
        pulse_hreset(RESET_MIN_NS);
      end
    join
    wait_core_ready();
    after_core_reset_checks();
    reg_expect(REG_SCRATCH, 0, 32'hFFFF_FFFF);
    wait_cycles(800);

    $display("resets: core_rst_n at 40 ns from random traffic states");
    for (int round = 0; round < 4; round++) begin
      ord_stall_from = cycle + rand_range(0, 200);
      ord_stall_until = ord_stall_from + rand_range(0, 600);
      lat_ready_percent = rand_range(30, 100);
      wait_cycles(rand_range(200, 900));
      #(real'(rand_range(0, 1249)) / 1000.0);
      if (round % 2 == 1) begin
        fork
          pulse_core_reset(RESET_MIN_NS);
          begin
            #(real'(rand_range(0, 30)));
            pulse_hreset(RESET_MIN_NS);
          end
        join
      end else begin
        pulse_core_reset(RESET_MIN_NS);
      end
      access_at_core_release();
      while (cycle < core_release_cycle + TABLE_CLEAR_CYCLES + 40) @(posedge core_clk);
    end
    lat_ready_percent = 100;
    traffic_on = 0;
    drain("random states");
    check_counters(8'hFF, 0);

    $display("resets: core_rst_n pulse in each cycle of a core register handshake");
    answered_error = 0;
    answered_okay = 0;
    for (int offset = 0; offset < 48; offset++) begin
      bit write;
      write = offset % 2 == 0;
      reg_write(REG_TIMEOUT, 32'h0000_3000 + 32'(offset));
      previous = 32'h0000_3000 + 32'(offset);
      @(posedge hclk);
      id = ahb_issue(write, CHECK_NONE, REG_TIMEOUT, 32'h00AB_0000 + 32'(offset), 0);
      @(posedge hclk);
      wait_cycles(offset);
      pulse_core_reset(RESET_MIN_NS);
      ahb_wait(id);
      if (ahb_lost[id]) fail("core register access lost in a core reset");
      if (ahb_error[id]) answered_error++;
      else answered_okay++;
      if (!write && !ahb_error[id] && ahb_data[id] != previous && ahb_data[id] != TIMEOUT_RESET)
        fail($sformatf("TIMEOUT read answered OKAY with %h when core_rst_n fell %0d cycles into the access (hclk %0d to %0d)",
                       ahb_data[id], offset, ahb_started[id], ahb_finished[id]));
      value = 1;
      while (value[0]) reg_read(REG_CORE_STATE, value);
      reg_expect(REG_TIMEOUT, TIMEOUT_RESET, 32'hFFFF_FFFF);
    end
    $display("  %0d accesses answered ERROR, %0d OKAY", answered_error, answered_okay);
    if (answered_error == 0) fail("no access was cut by a core reset");
    while (cycle < core_release_cycle + TABLE_CLEAR_CYCLES + 40) @(posedge core_clk);

    $display("resets: hresetn pulse in each cycle of a core register handshake");
    for (int offset = 0; offset < 16; offset++) begin
      reg_write(REG_TIMEOUT, 32'h0000_2000 + 32'(offset));
      @(posedge hclk);
      id = ahb_issue(1, CHECK_NONE, REG_TIMEOUT, 32'h00CD_0000 + 32'(offset), 0);
      wait_hclk(offset);
      #(0.37);
      pulse_hreset(RESET_MIN_NS);
      reg_read(REG_TIMEOUT, value);
      if (value != 32'h0000_2000 + 32'(offset) && value != 32'h00CD_0000 + 32'(offset))
        fail($sformatf("TIMEOUT %h after hresetn at offset %0d", value, offset));
      reg_write(REG_SCRATCH, 32'(offset));
      reg_expect(REG_SCRATCH, 32'(offset), 32'hFFFF_FFFF);
    end
    reg_write(REG_TIMEOUT, TIMEOUT_RESET);

    $display("resets: hresetn between the address and data phase of a core write");
    for (int step = 0; step < 10; step++) begin
      if (step % 2 == 0) write_cut_by_hreset(REG_TIMEOUT, TIMEOUT_RESET, 32'h0AAA_AAAA, 0.3 + 0.8 * real'(step / 2));
      else write_cut_by_hreset(REG_CTRL, 32'h1, 32'h0, 0.3 + 0.8 * real'(step / 2));
    end
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_TIMEOUT, TIMEOUT_RESET);

    $display("resets: core register accesses at the earliest edge after hresetn alone");
    for (int round = 0; round < 3; round++) begin
      logic [31:0] held;
      logic [31:0] written;
      int first;
      int edge_offset;
      held = 32'h0000_4100 + 32'(round);
      written = 32'h0050_0000 + 32'(round);
      reg_write(REG_TIMEOUT, held);
      wait_cycles(rand_range(1, 8));
      #(real'(rand_range(0, 1249)) / 1000.0);

      // Queue the accesses while hresetn is low
      hresetn = 1'b0;
      #(RESET_MIN_NS / 2.0);
      first = ahb_issue(0, CHECK_NONE, REG_TIMEOUT, 0, 0);
      void'(ahb_issue(1, CHECK_NONE, REG_TIMEOUT, written, 0));
      void'(ahb_issue(0, CHECK_NONE, REG_CORE_STATE, 0, 0));
      void'(ahb_issue(0, CHECK_NONE, REG_TIMEOUT, 0, 0));
      #(RESET_MIN_NS / 2.0);
      hresetn = 1'b1;
      ahb_wait(first + 3);

      // Check the offer edge, then each answer
      edge_offset = int'(ahb_started[first] + 1 - hclk_release);
      if (edge_offset != 3) fail($sformatf("first access offered at edge k + %0d after hresetn, expected k + 3", edge_offset));
      for (int n = 0; n < 4; n++)
        if (ahb_error[first + n])
          fail($sformatf("%s at edge k + %0d after hresetn alone answered ERROR", access_names[n],
                         ahb_started[first + n] + 1 - hclk_release));
      if (!ahb_error[first] && ahb_data[first] != held)
        fail($sformatf("TIMEOUT reads %h after hresetn alone, expected %h", ahb_data[first], held));
      if (!ahb_error[first + 2] && ahb_data[first + 2][0] != 1'b0)
        fail($sformatf("CORE_STATE reads %h after hresetn alone, expected 0", ahb_data[first + 2]));
      if (!ahb_error[first + 3] && ahb_data[first + 3] != written)
        fail($sformatf("TIMEOUT reads %h after a write of %h, expected %h", ahb_data[first + 3], written, written));
    end

    // Read CORE_STATE first at the earliest edge
    wait_cycles(rand_range(1, 8));
    #(real'(rand_range(0, 1249)) / 1000.0);
    hresetn = 1'b0;
    #(RESET_MIN_NS / 2.0);
    id = ahb_issue(0, CHECK_NONE, REG_CORE_STATE, 0, 0);
    #(RESET_MIN_NS / 2.0);
    hresetn = 1'b1;
    ahb_wait(id);
    if (ahb_error[id] || ahb_data[id][0] != 1'b0)
      fail($sformatf("CORE_STATE read first at edge k + %0d after hresetn alone answered %s with %h, expected OKAY with 0",
                     ahb_started[id] + 1 - hclk_release, ahb_error[id] ? "ERROR" : "OKAY", ahb_data[id]));
    reg_write(REG_TIMEOUT, TIMEOUT_RESET);

    $display("resets: a SCRATCH write offered at edge k + 1 after hresetn is not taken");
    reg_write(REG_SCRATCH, 32'h0000_0C0C);
    wait_cycles(rand_range(1, 8));
    #(real'(rand_range(0, 1249)) / 1000.0);
    hresetn = 1'b0;
    #(RESET_MIN_NS / 2.0);
    offer_from = 1;
    id = ahb_issue(1, CHECK_NONE, REG_SCRATCH, 32'h0000_5A5A, 0);
    #(RESET_MIN_NS / 2.0);
    hresetn = 1'b1;
    ahb_wait(id);
    offer_from = 3;
    if (ahb_started[id] + 1 - hclk_release != 1)
      fail($sformatf("early SCRATCH write offered at edge k + %0d, expected k + 1", ahb_started[id] + 1 - hclk_release));
    reg_expect(REG_SCRATCH, 0, 32'hFFFF_FFFF);

    $display("resets: hresetn in test_mode capture after a core write has raised its request");
    wait_hclk(8);
    test_mode = 1'b1;
    id = ahb_issue(1, CHECK_NONE, REG_TIMEOUT, 32'h0061_6161, 0);
    wait (address_active && address_phase.id == id);

    // Drop hresetn just after the request edge, the second after the
    // address phase. The core_clk edges before the slave's reset edge must
    // still see the request, because hresetn cuts it only in function mode.
    wait_hclk(2);
    request_cycle = cycle;
    #(0.1);
    if (ahb_hreadyout) fail("write to TIMEOUT not taken before hresetn fell in test_mode");
    if (cycle != request_cycle) fail("test setup: core_clk edge between the request edge and hresetn");
    hresetn = 1'b0;

    // Leave test_mode with hresetn still low, so the release is the function-mode one
    #(RESET_MIN_NS / 2.0);
    test_mode = 1'b0;
    #(RESET_MIN_NS / 2.0);
    hresetn = 1'b1;
    reg_read(REG_TIMEOUT, value);
    if (value != 32'h0061_6161)
      fail($sformatf("TIMEOUT %h after hresetn fell in test_mode with the write request up, expected %h", value,
                     32'h0061_6161));
    reg_write(REG_TIMEOUT, TIMEOUT_RESET);
    $display("  ahb_hreadyout checked in %0d hresetn pulses", hresets_checked);
    if (hresets_checked != hreset_falls + 1)
      fail($sformatf("ahb_hreadyout checked in %0d of %0d hresetn pulses", hresets_checked, hreset_falls + 1));

    $display("resets: traffic after the sweeps");
    traffic_on = 1;
    wait_cycles(1500);
    drain("after sweeps");
    check_counters(8'hFF, 0);
  endtask

  // ------------------------------------------------------------------
  // Run control
  // ------------------------------------------------------------------

  real watchdog_ns;
  int test_index = 0;
  string test_names[9] = '{"workload", "order", "cuts", "offsets", "table", "sweeper", "latstall", "ahb", "resets"};

  initial begin : watchdog
    watchdog_ns = 150000.0;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    $display("BENCH FAIL: %s watchdog after %0.0f ns at cycle %0d", test_name, watchdog_ns, cycle);
    $error("watchdog");
    $finish;
  end

  initial begin : main
    int hash;

    // Inputs at rest, both resets asserted
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    lane_data = '0;
    lane_ctrl = '0;
    lane_valid = '0;
    raw_in = '0;
    ord_ready = 1'b0;
    lat_ready = 1'b0;
    tbase_load = 1'b0;
    tbase_value = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // Bench state
    cycle = 0;
    hcycle = 0;
    errors = 0;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    hash = 0;
    for (int i = 0; i < test_name.len(); i++) hash = hash * 31 + int'(test_name[i]);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(hash);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_idle_low[lane] = 0;
      lane_open[lane] = 0;
      lane_rate[lane] = 0;
      lane_drops[lane] = 0;
      for (int n = 0; n < COUNTERS; n++) lane_model[lane][n] = 0;
    end
    for (int k = 0; k < 4; k++) initiators[k] = 24'(rand32());
    for (int k = 0; k < 8; k++) targets[k] = 24'(rand32());
    clear_model();
    sof_blackout = 1;
    sof_hold = 0;
    fake_noise = 0;
    traffic_on = 0;
    traffic_profile = PROFILE_MIXED;
    noise_percent = 2;
    fault_percent = 4;
    data_max = 16;
    response_min = 100;
    response_max = 2000;
    exchange_limit = 48;
    records_may_drop = 0;
    record_count = 0;
    lat_beats = 0;
    ord_beats = 0;
    timeout_setting = TIMEOUT_RESET;
    enable_setting = 1;
    stamp_known = 0;
    stamp_reference_known = 0;
    load_skew_known = 0;
    load_skew = 0;
    load_pending = 0;
    order_started = 0;
    core_release_cycle = 0;
    core_low_cycles = 0;
    core_resets = 0;
    ord_valid_previous = 0;
    ord_ready_previous = 0;
    lat_valid_previous = 0;
    lat_ready_previous = 0;
    ord_head_first = -1;
    ord_head_clean = 0;
    lat_head_first = -1;
    latency_probe = 0;
    latency_max = 0;
    latency_samples = 0;
    residence_max = 0;
    window_on = 0;
    window_start = 0;
    ord_ready_percent = 100;
    lat_ready_percent = 100;
    ord_stall_from = 0;
    ord_stall_until = 0;
    lat_stall_from = 0;
    lat_stall_until = 0;
    raw_random = 1;
    raw_reset_seen = 0;
    for (int k = 0; k < 4; k++) raw_valid_history[k] = 0;
    address_active = 0;
    data_active = 0;
    ahb_issued = 0;
    ahb_retired = 0;
    data_phase_cycles = 0;
    next_frame = 0;
    hclk_since_release = 0;
    offer_from = 3;
    hclk_release = 0;
    hclk_in_reset = 0;
    hresets_checked = 0;
    hreset_falls = 0;
    hreadyout_low_seen = 0;
    hresp_previous = 0;
    hreadyout_previous = 1;
    ahb_core_longest = 0;

    $display("tcr_top_tb: test %s, core_clk %0.3f ns, hclk %0.3f ns", test_name, period_ns, HCLK_PERIOD_NS);
    test_index = 0;
    foreach (test_names[k]) if (test_name == test_names[k]) test_index = k + 1;
    if (test_index == 0) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  // Each run starts in its own process. The simulator's optimiser (Verilator
  // 5.046) carries constants past a branch that holds a timing control, so
  // one case statement cannot dispatch the runs.
  task automatic finish_run();
    $display("%s: %0d descriptors and %0d records in the last reset epoch, %0d cycles", test_name, ord_beats,
             lat_beats, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s with %0d errors", test_name, errors);
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  initial begin : run_workload
    wait (test_index == 1);
    test_workload();
    finish_run();
  end

  initial begin : run_order
    wait (test_index == 2);
    test_order();
    finish_run();
  end

  initial begin : run_cuts
    wait (test_index == 3);
    test_cuts();
    finish_run();
  end

  initial begin : run_offsets
    wait (test_index == 4);
    test_offsets();
    finish_run();
  end

  initial begin : run_table
    wait (test_index == 5);
    test_table();
    finish_run();
  end

  initial begin : run_sweeper
    wait (test_index == 6);
    test_sweeper();
    finish_run();
  end

  initial begin : run_latstall
    wait (test_index == 7);
    test_latstall();
    finish_run();
  end

  initial begin : run_ahb
    wait (test_index == 8);
    test_ahb();
    finish_run();
  end

  initial begin : run_resets
    wait (test_index == 9);
    test_resets();
    finish_run();
  end

endmodule
