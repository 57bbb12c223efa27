// ============================================================================
// sic_async_fifo.sv  Eight-word crossing FIFO with Gray pointers
// ============================================================================

module sic_async_fifo #(
  parameter int WIDTH         = 64,
  parameter bit READER_CLEARS = 1'b0
) (
  input  logic             write_clk,
  input  logic             write_reset_n,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_active,
  output logic             write_full,

  input  logic             read_clk,
  input  logic             read_reset_n,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic [3:0]       read_level
);

  localparam int DEPTH = 8;

  logic [WIDTH-1:0] memory [DEPTH];
  logic [3:0]       write_count;
  logic [3:0]       write_gray;
  logic [3:0]       write_gray_synced;
  logic [3:0]       read_count;
  logic [3:0]       read_gray;
  logic [3:0]       read_gray_synced;
  logic             push;
  logic             pop;
  logic             memory_reset_n;

  function automatic logic [3:0] binary_to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] gray_to_binary(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int bit_index = 2; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index + 1] ^ value[bit_index];
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  assign write_full = (write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]});
  assign push       = write_enable & write_active & ~write_full;

  always_ff @(posedge write_clk or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_active <= 1'b0;
      write_count  <= '0;
      write_gray   <= '0;
    end else begin
      write_active <= 1'b1;
      if (push) begin
        write_count <= write_count + 4'd1;
        write_gray  <= binary_to_gray(write_count + 4'd1);
      end
    end
  end

  // Where the reader's reset asserts at a clock edge while the writer's
  // asserts at once, the reader's reset clears the words, so that no word
  // changes while the reader may still take it. The writer is then already
  // in reset, and it writes no word until well after the reader's release.
  assign memory_reset_n = READER_CLEARS ? read_reset_n : write_reset_n;

  always_ff @(posedge write_clk or negedge memory_reset_n) begin
    if (!memory_reset_n) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        memory[entry] <= '0;
      end
    end else if (push) begin
      memory[write_count[2:0]] <= write_data;
    end
  end

  sic_sync2 #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clk     (write_clk),
    .reset_n (write_reset_n),
    .d       (read_gray),
    .q       (read_gray_synced)
  );

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  sic_sync2 #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clk     (read_clk),
    .reset_n (read_reset_n),
    .d       (write_gray),
    .q       (write_gray_synced)
  );

  // The memory word is taken only behind a synchronized write pointer, so
  // it has been stable for at least two read clocks.
  assign read_level = gray_to_binary(write_gray_synced) - read_count;
  assign read_data  = memory[read_count[2:0]];
  assign pop        = read_enable & (read_level != 4'd0);

  always_ff @(posedge read_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_count <= '0;
      read_gray  <= '0;
    end else if (pop) begin
      read_count <= read_count + 4'd1;
      read_gray  <= binary_to_gray(read_count + 4'd1);
    end
  end

endmodule
