// Core-domain registers

module core_regs (
  input  logic            clk,
  input  logic            rst_n,

  // Handshake from hclk
  input  logic            req,
  input  logic [11:0]     req_addr,
  input  logic [31:0]     req_wdata,
  input  logic            req_write,
  output logic            ack,
  output logic [31:0]     ack_rdata,
  output logic            core_up,

  // Settings
  output logic            cfg_enable,
  output logic [31:0]     cfg_timeout,

  // Status and counts
  input  logic            load_dropped,
  input  logic [31:0]     ord_count,
  input  logic [31:0]     lat_count,

  // Partition reads
  output logic [7:0]      rd_req,
  output logic [6:0]      rd_addr,
  input  logic [7:0][31:0] rd_data,
  input  logic [7:0]      rd_ack
);

  import tcr_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    SAMPLE,
    COMMIT,
    READ,
    DONE
  } state_t;

  state_t      state_q;
  logic        req_sync;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  logic        write_q;
  logic [11:0] check_addr_q;
  logic [31:0] check_wdata_q;
  logic        check_write_q;
  logic        match;
  logic [2:0]  lane_q;
  logic        status_q;

  logic [9:0]  word;
  logic [11:0] lane_offset;
  logic        lane_read;
  logic        hist_read;
  logic        clear_status;
  logic [31:0] reg_data;

  // Mark the domain out of reset for the hclk side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  sync_2ff u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (req),
    .sync_out (req_sync)
  );

  // Decode the captured address
  assign word = addr_q[11:2];
  assign lane_offset = addr_q - 12'h100;
  assign lane_read = (word >= 10'h040) && (word <= 10'h0BF);
  assign hist_read = word[9] && (32'(addr_q[7:2]) < HIST_BINS);

  always_comb begin
    case (word)
      10'h004: reg_data = {31'd0, cfg_enable};
      10'h005: reg_data = cfg_timeout;
      10'h006: reg_data = {31'd0, status_q};
      10'h007: reg_data = 32'(HIST_BINS);
      10'h008: reg_data = ord_count;
      10'h009: reg_data = lat_count;
      default: reg_data = '0;
    endcase
  end

  // Settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b1;
      cfg_timeout <= TIMEOUT_RESET;
    end else if (state_q == COMMIT && match && write_q) begin
      if (word == 10'h004) begin
        cfg_enable <= wdata_q[0];
      end
      if (word == 10'h005) begin
        cfg_timeout <= wdata_q;
      end
    end
  end

  // STATUS, where a new drop wins over a clear
  assign clear_status = (state_q == COMMIT) && match && write_q && (word == 10'h006) && wdata_q[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_q <= 1'b0;
    end else begin
      status_q <= load_dropped || (status_q && !clear_status);
    end
  end

  // The request fields are sampled in two cycles and the access is made
  // only when both samples agree, so that fields that change while req
  // still looks high here are never used
  assign match = (check_addr_q == addr_q) && (check_wdata_q == wdata_q) && (check_write_q == write_q);

  // Access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      addr_q <= '0;
      wdata_q <= '0;
      write_q <= 1'b0;
      check_addr_q <= '0;
      check_wdata_q <= '0;
      check_write_q <= 1'b0;
      lane_q <= '0;
      ack <= 1'b0;
      ack_rdata <= '0;
      rd_req <= '0;
      rd_addr <= '0;
    end else begin
      unique case (state_q)
        IDLE: begin
          if (req_sync) begin
            addr_q <= req_addr;
            wdata_q <= req_wdata;
            write_q <= req_write;
            state_q <= SAMPLE;
          end
        end

        SAMPLE: begin
          check_addr_q <= req_addr;
          check_wdata_q <= req_wdata;
          check_write_q <= req_write;
          state_q <= COMMIT;
        end

        COMMIT: begin
          if (!match) begin
            state_q <= IDLE;
          end else if (!write_q && lane_read) begin
            lane_q <= lane_offset[8:6];
            rd_req <= 8'd1 << lane_offset[8:6];
            rd_addr <= {3'b100, addr_q[5:2]};
            state_q <= READ;
          end else if (!write_q && hist_read) begin
            lane_q <= addr_q[10:8];
            rd_req <= 8'd1 << addr_q[10:8];
            rd_addr <= {1'b0, addr_q[7:2]};
            state_q <= READ;
          end else begin
            ack_rdata <= write_q ? 32'd0 : reg_data;
            ack <= 1'b1;
            state_q <= DONE;
          end
        end

        READ: begin
          rd_req <= '0;
          if (rd_ack[lane_q]) begin
            ack_rdata <= rd_data[lane_q];
            ack <= 1'b1;
            state_q <= DONE;
          end
        end

        DONE: begin
          if (!req_sync) begin
            ack <= 1'b0;
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
