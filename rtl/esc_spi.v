module esc_spi (
    input             spi_sclk,
    input             spi_cs_n,
    input             spi_mosi,
    output wire       spi_miso,
    input             clk_core,
    input             rst_n,
    input             core_rst_n,
    input             pipe_ready,
    output reg        req_valid,
    output reg        req_write,
    output reg        req_reg,
    output reg [15:0] req_addr,
    output reg [7:0]  req_wdata,
    input             req_done,
    input      [7:0]  req_rdata,
    input             scan_en
);

  localparam COMMAND   = 3'd0;
  localparam ADDR_HIGH = 3'd1;
  localparam ADDR_LOW  = 3'd2;
  localparam TURN      = 3'd3;
  localparam STREAM    = 3'd4;

  // transaction state
  reg         armed;
  reg         accept;
  reg  [2:0]  bit_count;
  reg  [6:0]  shift_in;
  reg  [2:0]  slot;
  reg         cmd_valid;
  reg         cmd_read;
  reg         cmd_reg;
  reg  [15:0] address;
  reg  [6:0]  shift_out;
  wire        memory_ready;
  reg  [7:0]  read_buffer;

  wire [7:0]  value    = {shift_in, spi_mosi};
  wire        byte_end = (bit_count == 3'd7);
  wire        fire     = accept & cmd_valid & byte_end & (cmd_read ? (slot >= ADDR_LOW) : (slot >= TURN));
  wire [15:0] request_address = (slot == ADDR_LOW) ? {address[15:8], value} : address;
  wire [7:0]  status   = {6'b101001, memory_ready, 1'b1};
  wire        reading  = accept & cmd_valid & cmd_read;
  wire        sending  = reading & (slot == STREAM);

  // Acceptance is sampled from the core domain at the first edge without a
  // synchronizer. The armed flag falls only with rst_n, which also clears the
  // transaction, and rises within three core cycles of the port going idle
  // after the release, while spi_sclk is stopped. A refused transaction sends
  // zeros, status byte included.
  wire ready_bit = (bit_count == 3'd0) ? armed : accept;

  // MISO in mode 0: each bit is launched on the rising edge before the one on
  // which the host samples it. Status bit 7 (a constant 1, gated by the
  // acceptance flag) is driven from the fall of spi_cs_n until the first
  // rising edge, and bit 7 of each read byte is launched on the last edge of
  // the byte before it.
  reg         miso_bit;
  reg         in_transaction;

  assign spi_miso = in_transaction ? miso_bit : (~spi_cs_n & armed);

  always @(posedge spi_sclk or negedge rst_n or posedge spi_cs_n) begin
    if (!rst_n) begin
      accept    <= 1'b0;
      bit_count <= 3'd0;
      shift_in  <= 7'd0;
      slot      <= COMMAND;
      cmd_valid <= 1'b0;
      cmd_read  <= 1'b0;
      cmd_reg   <= 1'b0;
      shift_out <= 7'd0;
      miso_bit  <= 1'b0;
    end else if (spi_cs_n) begin
      accept    <= 1'b0;
      bit_count <= 3'd0;
      shift_in  <= 7'd0;
      slot      <= COMMAND;
      cmd_valid <= 1'b0;
      cmd_read  <= 1'b0;
      cmd_reg   <= 1'b0;
      shift_out <= 7'd0;
      miso_bit  <= 1'b0;
    end else begin
      bit_count <= bit_count + 3'd1;
      shift_in  <= value[6:0];

      if ((slot == COMMAND) & (bit_count == 3'd0)) begin
        accept <= armed;
      end

      if (byte_end & (slot != STREAM)) begin
        slot <= slot + 3'd1;
      end

      if (byte_end & (slot == COMMAND)) begin
        cmd_valid <= (value[6:1] == 6'b000001);
        cmd_read  <= value[0];
        cmd_reg   <= value[7];
      end

      if ((slot == COMMAND) & ~byte_end) begin
        miso_bit <= status[3'd6 - bit_count] & ready_bit;
      end else if (reading & (slot >= TURN) & byte_end) begin
        miso_bit  <= read_buffer[7];
        shift_out <= read_buffer[6:0];
      end else if (sending) begin
        miso_bit  <= shift_out[6];
        shift_out <= {shift_out[5:0], 1'b0};
      end else begin
        miso_bit <= 1'b0;
      end
    end
  end

  // address bytes
  wire        high_write = byte_end & (slot == ADDR_HIGH);
  wire        low_write  = byte_end & (slot == ADDR_LOW);
  wire [15:0] address_next = request_address + 16'd1;
  wire        high_clk;
  wire        low_clk;

  esc_clock_gate u_high_gate (
      .clk      (spi_sclk),
      .enable   (high_write | fire),
      .scan_en  (scan_en),
      .gated_clk(high_clk)
  );

  esc_clock_gate u_low_gate (
      .clk      (spi_sclk),
      .enable   (~high_write & (fire | low_write)),
      .scan_en  (scan_en),
      .gated_clk(low_clk)
  );

  always @(posedge high_clk or negedge rst_n or posedge spi_cs_n) begin
    if (!rst_n) begin
      address[15:8] <= 8'd0;
    end else if (spi_cs_n) begin
      address[15:8] <= 8'd0;
    end else if (high_write) begin
      address[15:8] <= value;
    end else begin
      address[15:8] <= address_next[15:8];
    end
  end

  always @(posedge low_clk or negedge rst_n or posedge spi_cs_n) begin
    if (!rst_n) begin
      address[7:0] <= 8'd0;
    end else if (spi_cs_n) begin
      address[7:0] <= 8'd0;
    end else if (fire) begin
      address[7:0] <= address_next[7:0];
    end else begin
      address[7:0] <= value;
    end
  end

  // hand-off into clk_core, kept over spi_cs_n
  reg        request_toggle;
  reg [15:0] hold_address;
  reg [7:0]  hold_data;
  reg        hold_write;
  reg        hold_reg;
  wire       hold_clk;

  esc_clock_gate u_hold_gate (
      .clk      (spi_sclk),
      .enable   (fire),
      .scan_en  (scan_en),
      .gated_clk(hold_clk)
  );

  always @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
      hold_address   <= 16'd0;
      hold_data      <= 8'd0;
      hold_write     <= 1'b0;
      hold_reg       <= 1'b0;
    end else begin
      request_toggle <= ~request_toggle;
      hold_address   <= request_address;
      hold_data      <= value;
      hold_write     <= ~cmd_read;
      hold_reg       <= cmd_reg;
    end
  end

  // read data back into spi_sclk
  reg       ack_toggle;
  reg [7:0] read_hold;
  reg       ack_seen;
  wire      ack_sclk;

  esc_sync u_ack_sync (
      .clk  (spi_sclk),
      .rst_n(rst_n),
      .d    (ack_toggle),
      .q    (ack_sclk)
  );

  esc_sync u_ready_sync (
      .clk  (spi_sclk),
      .rst_n(rst_n),
      .d    (pipe_ready),
      .q    (memory_ready)
  );

  wire      answer_clk;

  esc_clock_gate u_answer_gate (
      .clk      (spi_sclk),
      .enable   (ack_sclk != ack_seen),
      .scan_en  (scan_en),
      .gated_clk(answer_clk)
  );

  always @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_seen    <= 1'b0;
      read_buffer <= 8'd0;
    end else begin
      ack_seen    <= ack_sclk;
      read_buffer <= read_hold;
    end
  end

  // transaction flag for the core
  // Only spi_cs_n clears it, never rst_n, so a transaction that spans the end
  // of a reset still reads as one transaction. The core sees the flag, not
  // the pin, so spi_cs_n stays on spi_sclk's budget. The flag's synchronizer
  // reads "in transaction" while rst_n is low and is reset by rst_n alone, so
  // the port arms only once the flag has been seen low after the release; the
  // other core-side flops leave reset through the core's reset synchronizer.
  always @(posedge spi_sclk or posedge spi_cs_n) begin
    if (spi_cs_n) begin
      in_transaction <= 1'b0;
    end else begin
      in_transaction <= 1'b1;
    end
  end

  // core side
  wire selected;

  esc_sync #(
      .RESET_VALUE(1'b1)
  ) u_select_sync (
      .clk  (clk_core),
      .rst_n(rst_n),
      .d    (in_transaction),
      .q    (selected)
  );

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
    end else if (!selected) begin
      armed <= 1'b1;
    end
  end

  reg  request_seen;
  wire request_core;
  wire request_new = (request_core != request_seen) & ~req_valid;

  esc_sync u_request_sync (
      .clk  (clk_core),
      .rst_n(core_rst_n),
      .d    (request_toggle),
      .q    (request_core)
  );

  wire request_clk;
  wire done_clk;

  esc_clock_gate u_request_gate (
      .clk      (clk_core),
      .enable   (request_new),
      .scan_en  (scan_en),
      .gated_clk(request_clk)
  );

  esc_clock_gate u_done_gate (
      .clk      (clk_core),
      .enable   (~request_new & req_done),
      .scan_en  (scan_en),
      .gated_clk(done_clk)
  );

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      req_valid <= 1'b0;
    end else if (request_new) begin
      req_valid <= 1'b1;
    end else if (req_done) begin
      req_valid <= 1'b0;
    end
  end

  always @(posedge request_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_seen <= 1'b0;
      req_write    <= 1'b0;
      req_reg      <= 1'b0;
      req_addr     <= 16'd0;
      req_wdata    <= 8'd0;
    end else begin
      request_seen <= request_core;
      req_write    <= hold_write;
      req_reg      <= hold_reg;
      req_addr     <= hold_address;
      req_wdata    <= hold_data;
    end
  end

  always @(posedge done_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ack_toggle <= 1'b0;
      read_hold  <= 8'd0;
    end else begin
      ack_toggle <= ~ack_toggle;
      read_hold  <= req_rdata;
    end
  end

endmodule
