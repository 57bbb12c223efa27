// ============================================================================
// standin_despread_lemma.sv  Product registers of two despreading copies
// ============================================================================

`define STANDIN_DESPREAD_PORTS(copy) \
    .clk (clk), .rst_n (rst_n), .cycle (cycle[copy]), .chip_count (chip_count[copy]), \
    .despread_active (despread_active[copy]), .fetch_delay (fetch_delay[copy]), \
    .fetch_bank (fetch_bank[copy]), .fetch_written (fetch_written[copy]), \
    .estimate_write (estimate_write[copy]), .estimate_address (estimate_address[copy]), \
    .chip_a (chip_a[copy]), .chip_b (chip_b[copy]), .walsh (walsh[copy]), .factor (factor[copy]), \
    .enable (enable[copy]), .sample_data (sample_data[copy]), \
    .estimate_read_data (estimate_read_data[copy]), .sample_read (), .sample_address (), \
    .estimate_port_enable (), .estimate_port_write (), .estimate_port_read (), \
    .estimate_port_address (), .decision (), .decision_send (), .decision_user (), \
    .decision_soft (), .decision_hard ()

`define STANDIN_LEMMA_PORTS \
    input logic                          clk, \
    input logic                          rst_n, \
    input logic [1:0][6:0]               cycle, \
    input logic [1:0][7:0]               chip_count, \
    input logic [1:0]                    despread_active, \
    input logic [1:0][6:0]               fetch_delay, \
    input logic [1:0]                    fetch_bank, \
    input logic [1:0]                    fetch_written, \
    input logic [1:0]                    estimate_write, \
    input logic [1:0][5:0]               estimate_address, \
    input logic [1:0][USERS-1:0]         chip_a, \
    input logic [1:0][USERS-1:0]         chip_b, \
    input logic [1:0][USERS-1:0]         walsh, \
    input logic [1:0][USERS-1:0][1:0]    factor, \
    input logic [1:0][USERS-1:0]         enable, \
    input logic [1:0][63:0]              sample_data, \
    input logic [1:0][63:0]              estimate_read_data

module standin_despread_lemma #(
  parameter bit MUTANT = 1'b0,
  parameter int USERS  = 6
) (
  `STANDIN_LEMMA_PORTS
);

  // --------------------------------------------------------------------------
  // Two copies
  // --------------------------------------------------------------------------

  sic_stage_despread #(.USERS (USERS)) u_despread_a (`STANDIN_DESPREAD_PORTS(0));

  if (MUTANT) begin : g_copy_b
    sic_stage_despread_mutant #(.USERS (USERS)) u_despread_b (`STANDIN_DESPREAD_PORTS(1));
  end else begin : g_copy_b
    sic_stage_despread #(.USERS (USERS)) u_despread_b (`STANDIN_DESPREAD_PORTS(1));
  end

  // --------------------------------------------------------------------------
  // Products after equal factors
  // --------------------------------------------------------------------------

  // Only this register has an initial value. Every register of both copies
  // starts free, so the check at the second step covers any state.
  logic factors_equal = 1'b0;

  always @(posedge clk) begin
    factors_equal <= sample_data[0] == sample_data[1]
                     && u_despread_a.estimate_data == g_copy_b.u_despread_b.estimate_data;
  end

  always @* if (factors_equal) products_equal: assert (u_despread_a.product == g_copy_b.u_despread_b.product);

endmodule

// Copy b is the patched module
module standin_despread_lemma_negative #(
  parameter int USERS = 6
) (
  `STANDIN_LEMMA_PORTS
);

  standin_despread_lemma #(.MUTANT (1'b1), .USERS (USERS)) u_lemma (.*);

endmodule
