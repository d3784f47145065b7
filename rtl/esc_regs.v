module esc_regs #(
    parameter NUM_WINDOWS = 6
) (
    input                           clk_core,
    input                           rst_n,
    input                           reg_valid,
    input                           reg_write,
    input      [15:0]               reg_addr,
    input      [7:0]                reg_wdata,
    output reg                      reg_done,
    output reg [7:0]                reg_rdata,
    output reg [5:0]                control,
    output reg [32*NUM_WINDOWS-1:0] win_start,
    output reg [16*NUM_WINDOWS-1:0] win_length,
    output reg [16*NUM_WINDOWS-1:0] win_phys,
    output reg [3*NUM_WINDOWS-1:0]  win_start_bit,
    output reg [3*NUM_WINDOWS-1:0]  win_stop_bit,
    output reg [NUM_WINDOWS-1:0]    win_enable,
    output reg [NUM_WINDOWS-1:0]    win_write,
    input                           commit_pulse,
    input                           frame_p0_pulse,
    input                           frame_p1_pulse,
    input                           fcs_err_p0_pulse,
    input                           fcs_err_p1_pulse,
    input                           cut_p0_pulse,
    input                           cut_p1_pulse,
    input                           overrun_pulse,
    input                           drop_pulse,
    input                           dry_p0_pulse,
    input                           dry_p1_pulse,
    input                           sync_pulse,
    output reg                      sync_out,
    input                           scan_en
);

  localparam COUNTERS = 10;

  // ID register: "GSC1" on the 64 KB chip, "GS32" on the 32 KB chip, least significant byte at 0x0000
`ifdef ESC_MEMORY_32K
  localparam [31:0] CHIP_ID = 32'h47533332;
`else
  localparam [31:0] CHIP_ID = 32'h47534331;
`endif

  // access decode
  wire       access       = reg_valid & ~reg_done;
  wire       write        = access & reg_write;
  wire [7:0] page         = reg_addr[15:8];
  wire [7:0] offset       = reg_addr[7:0];
  wire [3:0] window       = reg_addr[7:4];
  wire [3:0] field        = reg_addr[3:0];
  wire       table_write  = write & (page == 8'h01);

  // gates also open in reset, since a simulation that starts in reset sees no
  // reset edge and loads reset values only on clock edges
  wire       resetting    = ~rst_n;

  // shadow table
  reg [32*NUM_WINDOWS-1:0] shadow_start;
  reg [16*NUM_WINDOWS-1:0] shadow_length;
  reg [16*NUM_WINDOWS-1:0] shadow_phys;
  reg [3*NUM_WINDOWS-1:0]  shadow_start_bit;
  reg [3*NUM_WINDOWS-1:0]  shadow_stop_bit;
  reg [NUM_WINDOWS-1:0]    shadow_enable;
  reg [NUM_WINDOWS-1:0]    shadow_write_window;
  wire [NUM_WINDOWS-1:0]   entry_write;
  wire                     shadow_write = |entry_write;

  genvar entry;
  genvar part;
  generate
    for (entry = 0; entry < NUM_WINDOWS; entry = entry + 1) begin : g_shadow
      assign entry_write[entry] = table_write & (window == entry);

      // byte fields, one gate each
      for (part = 0; part < 4; part = part + 1) begin : g_start
        wire byte_clk;

        esc_clock_gate u_byte_gate (
            .clk      (clk_core),
            .enable   (resetting | (entry_write[entry] & (field == part))),
            .scan_en  (scan_en),
            .gated_clk(byte_clk)
        );

        always @(posedge byte_clk or negedge rst_n) begin
          if (!rst_n) begin
            shadow_start[32*entry + 8*part +: 8] <= 8'd0;
          end else begin
            shadow_start[32*entry + 8*part +: 8] <= reg_wdata;
          end
        end
      end

      for (part = 0; part < 2; part = part + 1) begin : g_length
        wire byte_clk;

        esc_clock_gate u_byte_gate (
            .clk      (clk_core),
            .enable   (resetting | (entry_write[entry] & (field == 4 + part))),
            .scan_en  (scan_en),
            .gated_clk(byte_clk)
        );

        always @(posedge byte_clk or negedge rst_n) begin
          if (!rst_n) begin
            shadow_length[16*entry + 8*part +: 8] <= 8'd0;
          end else begin
            shadow_length[16*entry + 8*part +: 8] <= reg_wdata;
          end
        end
      end

      for (part = 0; part < 2; part = part + 1) begin : g_phys
        wire byte_clk;

        esc_clock_gate u_byte_gate (
            .clk      (clk_core),
            .enable   (resetting | (entry_write[entry] & (field == 6 + part))),
            .scan_en  (scan_en),
            .gated_clk(byte_clk)
        );

        always @(posedge byte_clk or negedge rst_n) begin
          if (!rst_n) begin
            shadow_phys[16*entry + 8*part +: 8] <= 8'd0;
          end else begin
            shadow_phys[16*entry + 8*part +: 8] <= reg_wdata;
          end
        end
      end

      // bit fields
      always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
          shadow_start_bit[3*entry +: 3] <= 3'd0;
          shadow_stop_bit[3*entry +: 3]  <= 3'd0;
          shadow_enable[entry]           <= 1'b0;
          shadow_write_window[entry]     <= 1'b0;
        end else if (entry_write[entry]) begin
          case (field)
            4'd8:  shadow_start_bit[3*entry +: 3]    <= reg_wdata[2:0];
            4'd9:  shadow_stop_bit[3*entry +: 3]     <= reg_wdata[2:0];
            4'd10: begin
              shadow_enable[entry]       <= reg_wdata[0];
              shadow_write_window[entry] <= reg_wdata[1];
            end
            default: begin
            end
          endcase
        end
      end
    end
  endgenerate

  // commit
  reg  pending;
  wire commit_write = write & (page == 8'h00) & (offset == 8'h06) & reg_wdata[0];

  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (commit_write) begin
      pending <= 1'b1;
    end else if (shadow_write | commit_pulse) begin
      pending <= 1'b0;
    end
  end

  // active table, one gate a window
  wire commit_load = commit_pulse & pending;

  generate
    for (entry = 0; entry < NUM_WINDOWS; entry = entry + 1) begin : g_active
      wire active_clk;

      esc_clock_gate u_active_gate (
          .clk      (clk_core),
          .enable   (resetting | commit_load),
          .scan_en  (scan_en),
          .gated_clk(active_clk)
      );

      always @(posedge active_clk or negedge rst_n) begin
        if (!rst_n) begin
          win_start[32*entry +: 32]   <= 32'd0;
          win_length[16*entry +: 16]  <= 16'd0;
          win_phys[16*entry +: 16]    <= 16'd0;
          win_start_bit[3*entry +: 3] <= 3'd0;
          win_stop_bit[3*entry +: 3]  <= 3'd0;
          win_enable[entry]           <= 1'b0;
          win_write[entry]            <= 1'b0;
        end else begin
          win_start[32*entry +: 32]   <= shadow_start[32*entry +: 32];
          win_length[16*entry +: 16]  <= shadow_length[16*entry +: 16];
          win_phys[16*entry +: 16]    <= shadow_phys[16*entry +: 16];
          win_start_bit[3*entry +: 3] <= shadow_start_bit[3*entry +: 3];
          win_stop_bit[3*entry +: 3]  <= shadow_stop_bit[3*entry +: 3];
          win_enable[entry]           <= shadow_enable[entry];
          win_write[entry]            <= shadow_write_window[entry];
        end
      end
    end
  endgenerate

  // control and sync length
  wire       control_write = write & (page == 8'h00);
  reg [15:0] sync_length;
  wire       sync_low_clk;
  wire       sync_high_clk;

  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      control <= 6'd0;
    end else if (control_write & (offset == 8'h04)) begin
      control <= reg_wdata[5:0];
    end
  end

  esc_clock_gate u_sync_low_gate (
      .clk      (clk_core),
      .enable   (resetting | (control_write & (offset == 8'h08))),
      .scan_en  (scan_en),
      .gated_clk(sync_low_clk)
  );

  esc_clock_gate u_sync_high_gate (
      .clk      (clk_core),
      .enable   (resetting | (control_write & (offset == 8'h09))),
      .scan_en  (scan_en),
      .gated_clk(sync_high_clk)
  );

  always @(posedge sync_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_length[7:0] <= 8'd100;
    end else begin
      sync_length[7:0] <= reg_wdata;
    end
  end

  always @(posedge sync_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_length[15:8] <= 8'd0;
    end else begin
      sync_length[15:8] <= reg_wdata;
    end
  end

  // event counters
  wire [COUNTERS-1:0] events = {dry_p1_pulse, dry_p0_pulse, drop_pulse, overrun_pulse,
                                cut_p1_pulse, cut_p0_pulse, fcs_err_p1_pulse, fcs_err_p0_pulse,
                                frame_p1_pulse, frame_p0_pulse};
  reg  [16*COUNTERS-1:0] counters;

  genvar counter;
  generate
    for (counter = 0; counter < COUNTERS; counter = counter + 1) begin : g_counter
      wire        clear = write & (page == 8'h00) & (offset == 8'h10 + 2 * counter);
      wire [15:0] count = counters[16*counter +: 16];
      wire        count_clk;

      esc_clock_gate u_count_gate (
          .clk      (clk_core),
          .enable   (resetting | clear | (events[counter] & (count != 16'hFFFF))),
          .scan_en  (scan_en),
          .gated_clk(count_clk)
      );

      always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
          counters[16*counter +: 16] <= 16'd0;
        end else if (clear) begin
          counters[16*counter +: 16] <= 16'd0;
        end else begin
          counters[16*counter +: 16] <= count + 16'd1;
        end
      end
    end
  endgenerate

  // sync pulse
  reg [15:0] sync_count;
  reg [15:0] sync_count_next;

  // a trigger is taken only while the count is 0, so every pulse lasts SYNC_LENGTH cycles and a trigger
  // that comes while it runs is ignored
  always @(*) begin
    if (sync_pulse && sync_count == 16'd0) begin
      sync_count_next = sync_length;
    end else if (sync_count != 16'd0) begin
      sync_count_next = sync_count - 16'd1;
    end else begin
      sync_count_next = 16'd0;
    end
  end

  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sync_count <= 16'd0;
      sync_out   <= 1'b0;
    end else begin
      sync_count <= sync_count_next;
      sync_out   <= (sync_count_next != 16'd0);
    end
  end

  // read
  wire [88*NUM_WINDOWS-1:0] shadow_entries;
  wire [88*NUM_WINDOWS-1:0] active_entries;

  genvar slot;
  generate
    for (slot = 0; slot < NUM_WINDOWS; slot = slot + 1) begin : g_entry
      assign shadow_entries[88*slot +: 88] = {6'd0, shadow_write_window[slot], shadow_enable[slot],
                                              5'd0, shadow_stop_bit[3*slot +: 3],
                                              5'd0, shadow_start_bit[3*slot +: 3],
                                              shadow_phys[16*slot +: 16], shadow_length[16*slot +: 16],
                                              shadow_start[32*slot +: 32]};
      assign active_entries[88*slot +: 88] = {6'd0, win_write[slot], win_enable[slot],
                                              5'd0, win_stop_bit[3*slot +: 3],
                                              5'd0, win_start_bit[3*slot +: 3],
                                              win_phys[16*slot +: 16], win_length[16*slot +: 16],
                                              win_start[32*slot +: 32]};
    end
  endgenerate

  wire [7:0] status = {2'b00, control[4:0], pending};
  reg  [127:0] entry_read;
  reg  [7:0]   counter_byte;
  integer      choice;

  always @(*) begin
    entry_read = 128'd0;
    for (choice = 0; choice < NUM_WINDOWS; choice = choice + 1) begin
      if (window == choice[3:0]) begin
        if (page == 8'h01) begin
          entry_read[87:0] = shadow_entries[88*choice +: 88];
        end else begin
          entry_read[87:0] = active_entries[88*choice +: 88];
        end
      end
    end
  end

  always @(*) begin
    counter_byte = 8'd0;
    for (choice = 0; choice < 2 * COUNTERS; choice = choice + 1) begin
      if (offset == 8'h10 + choice[7:0]) begin
        counter_byte = counters[8*choice +: 8];
      end
    end
  end

  reg  [7:0]  read_value;

  always @(*) begin
    read_value = 8'h00;
    if (page == 8'h00) begin
      case (offset)
        8'h00: read_value = CHIP_ID[7:0];
        8'h01: read_value = CHIP_ID[15:8];
        8'h02: read_value = CHIP_ID[23:16];
        8'h03: read_value = CHIP_ID[31:24];
        8'h04: read_value = {2'b00, control};
        8'h05: read_value = status;
        8'h07: read_value = NUM_WINDOWS;
        8'h08: read_value = sync_length[7:0];
        8'h09: read_value = sync_length[15:8];
        default: read_value = counter_byte;
      endcase
    end else if ((page == 8'h01) | (page == 8'h02)) begin
      read_value = entry_read[8*field +: 8];
    end
  end

  wire read_clk;

  esc_clock_gate u_read_gate (
      .clk      (clk_core),
      .enable   (resetting | access),
      .scan_en  (scan_en),
      .gated_clk(read_clk)
  );

  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      reg_done <= 1'b0;
    end else begin
      reg_done <= access;
    end
  end

  always @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= 8'd0;
    end else begin
      reg_rdata <= read_value;
    end
  end

endmodule
