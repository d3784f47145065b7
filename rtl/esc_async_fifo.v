module esc_async_fifo #(
  parameter WIDTH = 80,
  parameter DEPTH = 8
) (
  input  wire             write_clk,
  input  wire             write_rst_n,
  input  wire             write_en,
  input  wire [WIDTH-1:0] write_data,
  output wire             write_ready,
  output wire             write_running,
  input  wire             read_clk,
  input  wire             read_rst_n,
  input  wire             read_pop,
  output reg  [WIDTH-1:0] read_data,
  output reg              read_valid,
  output wire             read_running,
  input  wire             scan_en
);

  // depth must be a power of two, at least 4
  function integer address_bits;
    input integer depth;
    integer remaining;
    begin
      address_bits = 0;
      for (remaining = depth - 1; remaining > 0; remaining = remaining >> 1)
        address_bits = address_bits + 1;
    end
  endfunction

  localparam ADDRESS_BITS = address_bits(DEPTH);

  reg [WIDTH-1:0] memory [0:DEPTH-1];

  reg          write_up;
  reg  [ADDRESS_BITS:0]  write_bin;
  reg  [ADDRESS_BITS:0]  write_gray;
  wire [ADDRESS_BITS:0]  read_gray_sync;

  reg          read_up;
  reg  [ADDRESS_BITS:0]  fetch_bin;
  reg  [ADDRESS_BITS:0]  read_bin;
  reg  [ADDRESS_BITS:0]  read_gray;
  wire [ADDRESS_BITS:0]  write_gray_sync;

  // pointer and liveness synchronizers
  genvar bit_index;
  generate
    for (bit_index = 0; bit_index <= ADDRESS_BITS; bit_index = bit_index + 1) begin : gray_sync
      esc_sync u_read_gray (
        .clk   (write_clk),
        .rst_n (write_rst_n),
        .d     (read_gray[bit_index]),
        .q     (read_gray_sync[bit_index])
      );
      esc_sync u_write_gray (
        .clk   (read_clk),
        .rst_n (read_rst_n),
        .d     (write_gray[bit_index]),
        .q     (write_gray_sync[bit_index])
      );
    end
  endgenerate

  esc_sync u_read_up (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_up),
    .q     (write_running)
  );

  esc_sync u_write_up (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_up),
    .q     (read_running)
  );

  // write side
  wire          write_full = write_gray == {~read_gray_sync[ADDRESS_BITS:ADDRESS_BITS-1], read_gray_sync[ADDRESS_BITS-2:0]};
  wire          write_take = write_en & write_ready;
  wire [ADDRESS_BITS:0]   write_bin_next = write_bin + 1'b1;

  assign write_ready = write_running & !write_full;

  always @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_up <= 1'b0;
      write_bin <= {(ADDRESS_BITS + 1){1'b0}};
      write_gray <= {(ADDRESS_BITS + 1){1'b0}};
    end else begin
      write_up <= 1'b1;
      if (write_take) begin
        write_bin <= write_bin_next;
        write_gray <= write_bin_next ^ (write_bin_next >> 1);
      end
    end
  end

  // the free entry takes the input in every cycle and only the pointer waits
  // for write_en, which keeps write_en off the enables of the whole array
  wire [DEPTH-1:0] word_clk;

  genvar word;
  generate
    for (word = 0; word < DEPTH; word = word + 1) begin : g_word
      esc_clock_gate u_word_gate (
        .clk       (write_clk),
        .enable    (write_ready & (write_bin[ADDRESS_BITS-1:0] == word)),
        .scan_en   (scan_en),
        .gated_clk (word_clk[word])
      );

      always @(posedge word_clk[word]) begin
        memory[word] <= write_data;
      end
    end
  endgenerate

  // read side
  // the head word is copied to read_data, but its memory entry stays occupied
  // until it is popped, so the buffer holds exactly DEPTH words
  wire [ADDRESS_BITS:0]   fetch_gray = fetch_bin ^ (fetch_bin >> 1);
  wire          stored = fetch_gray != write_gray_sync;
  wire          read_take = read_pop & read_valid;
  wire          load = read_running & stored & (read_take | !read_valid);
  wire [ADDRESS_BITS:0]   read_bin_next = read_bin + 1'b1;
  wire          head_clk;

  // gates also open in reset, since a simulation that starts in reset sees no
  // reset edge and loads reset values only on clock edges
  wire          resetting = ~read_rst_n;

  esc_clock_gate u_head_gate (
    .clk       (read_clk),
    .enable    (resetting | load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always @(posedge head_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_data <= {WIDTH{1'b0}};
    end else begin
      read_data <= memory[fetch_bin[ADDRESS_BITS-1:0]];
    end
  end

  always @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_up <= 1'b0;
      fetch_bin <= {(ADDRESS_BITS + 1){1'b0}};
      read_bin <= {(ADDRESS_BITS + 1){1'b0}};
      read_gray <= {(ADDRESS_BITS + 1){1'b0}};
      read_valid <= 1'b0;
    end else begin
      read_up <= 1'b1;
      read_valid <= load | (read_valid & !read_take);
      if (load) begin
        fetch_bin <= fetch_bin + 1'b1;
      end
      if (read_take) begin
        read_bin <= read_bin_next;
        read_gray <= read_bin_next ^ (read_bin_next >> 1);
      end
    end
  end

endmodule
