// ============================================================================
// standin_sram_model.sv  Single-port SRAM macros for the stand-in proofs
// ============================================================================

// The array is not kept. A read returns a word that the harness chooses
// freely in that cycle and hands to both copies on A_DIN, which the macro
// ignores in a read. So both copies get the same word for the same read, and
// every word that a real array could hold is one of the choices.
module standin_sram #(
  parameter int ADDRESS_BITS = 8,
  parameter int BITS         = 32
) (
  input  logic                    clk,
  input  logic                    men,
  input  logic                    wen,
  input  logic                    ren,
  input  logic [ADDRESS_BITS-1:0] address,
  input  logic [BITS-1:0]         din,
  input  logic [BITS-1:0]         bm,
  input  logic                    dly,
  input  logic                    bist_en,
  output logic [BITS-1:0]         dout
);

  logic            first = 1'b1;
  logic [BITS-1:0] word;
  logic            read;
  logic            write_through;

  // Operation table, functional port
  assign read          = men && !wen && ren;
  assign write_through = men && wen && ren;

  // Write-through takes the masked word, which is the whole of A_DIN only
  // with every mask bit set. The wrappers tie the mask, A_DLY and BIST so.
  always @* begin
    assert (bm == {BITS{1'b1}});
    assert (dly && !bist_en);
  end

  // The output before the first load is also a free word, the same in both
  // copies, taken in the first cycle while the partition is in reset
  always @(posedge clk) begin
    first <= 1'b0;
    if (first || read || write_through) begin
      word <= din;
    end
  end

  assign dout = first ? din : word;

endmodule

// ----------------------------------------------------------------------------
// Macros of the history and input buffers
// ----------------------------------------------------------------------------

`define STANDIN_SRAM_MACRO(name, address_bits, bits) \
module name ( \
  input  logic                    A_CLK, \
  input  logic                    A_MEN, \
  input  logic                    A_WEN, \
  input  logic                    A_REN, \
  input  logic [address_bits-1:0] A_ADDR, \
  input  logic [bits-1:0]         A_DIN, \
  input  logic                    A_DLY, \
  output logic [bits-1:0]         A_DOUT, \
  input  logic [bits-1:0]         A_BM, \
  input  logic                    A_BIST_CLK, \
  input  logic                    A_BIST_EN, \
  input  logic                    A_BIST_MEN, \
  input  logic                    A_BIST_WEN, \
  input  logic                    A_BIST_REN, \
  input  logic [address_bits-1:0] A_BIST_ADDR, \
  input  logic [bits-1:0]         A_BIST_DIN, \
  input  logic [bits-1:0]         A_BIST_BM \
); \
  standin_sram #( \
    .ADDRESS_BITS (address_bits), \
    .BITS         (bits) \
  ) u_core ( \
    .clk (A_CLK), .men (A_MEN), .wen (A_WEN), .ren (A_REN), .address (A_ADDR), .din (A_DIN), \
    .bm (A_BM), .dly (A_DLY), .bist_en (A_BIST_EN), .dout (A_DOUT) \
  ); \
endmodule

`STANDIN_SRAM_MACRO(RM_IHPSG13_1P_256x32_c2_bm_bist, 8, 32)
`STANDIN_SRAM_MACRO(RM_IHPSG13_1P_512x64_c2_bm_bist, 9, 64)
