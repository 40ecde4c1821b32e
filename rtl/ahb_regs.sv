// AHB-Lite register slave

module ahb_regs (
  input  logic        hclk,
  input  logic        rst_n,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Handshake into core_clk
  output logic        req,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic        req_write,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        core_up
);

  import tcr_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    START,
    WAIT,
    CONFIRM,
    ERROR
  } state_t;

  // Cycles that a read waits after taking its data
  localparam logic [1:0] CONFIRM_CYCLES = 2'd3;

  state_t      state_q;
  logic [1:0]  confirm_q;
  logic        ack_sync;
  logic        core_up_sync;
  logic        scratch_write_q;
  logic [31:0] scratch_q;

  logic        accept;
  logic [9:0]  word;
  logic        core_access;
  logic [31:0] scratch_now;
  logic [31:0] local_data;

  // Synchronise the core side. The hclk reset does not clear these, so after
  // hresetn alone they show the core domain as it is; after power-up they
  // follow ack and core_up, which the core reset holds at 0.
  sync_2ff u_ack_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  sync_2ff u_core_up_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (core_up),
    .sync_out (core_up_sync)
  );

  // Decode the address phase
  assign accept = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign word = ahb_haddr[11:2];
  assign core_access = (word >= 10'h004 && word <= 10'h009)
                    || (word >= 10'h040 && word <= 10'h0BF)
                    || word[9];

  // Forward a SCRATCH write still in its data phase
  assign scratch_now = scratch_write_q ? ahb_hwdata : scratch_q;

  always_comb begin
    case (word)
      10'h000: local_data = REG_ID;
      10'h001: local_data = scratch_now;
      10'h002: local_data = {31'd0, !core_up_sync};
      default: local_data = '0;
    endcase
  end

  // SCRATCH
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      scratch_q <= '0;
    end else if (scratch_write_q) begin
      scratch_q <= ahb_hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      scratch_write_q <= 1'b0;
    end else begin
      scratch_write_q <= (state_q == IDLE) && accept && ahb_hwrite && (word == 10'h001);
    end
  end

  // Request fields. They have no reset and are loaded whatever rst_n is, so
  // that a reset that falls close to a clock edge cannot leave a field half
  // cleared while req is still seen high; they are only read while req is
  // high, and req rises only in START out of reset.
  always_ff @(posedge hclk) begin
    if (state_q == IDLE && accept) begin
      req_addr <= ahb_haddr;
      req_write <= ahb_hwrite;
    end
    if (state_q == START && core_up_sync && !ack_sync) begin
      req_wdata <= ahb_hwdata;
    end
  end

  // Transfer control. ahb_hreadyout is high in reset, as AHB-Lite asks.
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      req <= 1'b0;
      confirm_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          if (accept) begin
            if (!core_access) begin
              ahb_hrdata <= ahb_hwrite ? 32'd0 : local_data;
            end else if (core_up_sync) begin
              ahb_hrdata <= '0;
              ahb_hreadyout <= 1'b0;
              state_q <= START;
            end else begin
              ahb_hrdata <= '0;
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
              state_q <= ERROR;
            end
          end
        end

        // Wait for the previous handshake to fall before raising req
        START: begin
          if (!core_up_sync) begin
            ahb_hresp <= 1'b1;
            state_q <= ERROR;
          end else if (!ack_sync) begin
            req <= 1'b1;
            state_q <= WAIT;
          end
        end

        // A write is complete once acknowledged, because a core reset
        // after it only returns the setting to its reset value
        WAIT: begin
          if (ack_sync && req_write) begin
            req <= 1'b0;
            ahb_hreadyout <= 1'b1;
            state_q <= IDLE;
          end else if (ack_sync) begin
            req <= 1'b0;
            ahb_hrdata <= ack_rdata;
            confirm_q <= '0;
            state_q <= CONFIRM;
          end else if (!core_up_sync) begin
            req <= 1'b0;
            ahb_hresp <= 1'b1;
            state_q <= ERROR;
          end
        end

        // Hold the read data until core_up has crossed from the cycle it was
        // taken in. A core reset clears ack_rdata while ack still looks high
        // through its synchroniser, so data taken up to that point can be
        // the reset value. Three cycles cover both flops and a late
        // resolution of the first.
        CONFIRM: begin
          if (!core_up_sync) begin
            ahb_hrdata <= '0;
            ahb_hresp <= 1'b1;
            state_q <= ERROR;
          end else if (confirm_q == CONFIRM_CYCLES - 2'd1) begin
            ahb_hreadyout <= 1'b1;
            state_q <= IDLE;
          end else begin
            confirm_q <= confirm_q + 2'd1;
          end
        end

        // First ERROR cycle; the second is spent in IDLE
        ERROR: begin
          ahb_hreadyout <= 1'b1;
          state_q <= IDLE;
        end
      endcase
    end
  end

endmodule
