// ============================================================================
// sic_register_file.sv  AXI4-Lite slave and register map
// ============================================================================

module sic_register_file (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        word_reset_n,
  input  logic        lock_reset_n,
  input  logic        core_reset_n,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  input  logic        pll_lock,
  input  logic        core_ready,
  input  logic        running,
  input  logic [14:0] chip,
  input  logic [3:0]  pending,
  input  logic [28:0] power_pre,
  input  logic [15:0] rot_pre,
  input  logic        window_pre,
  input  logic        rot_changed_pre,
  input  logic [28:0] power_post,
  input  logic [15:0] rot_post,
  input  logic        window_post,
  input  logic        rot_changed_post,
  input  logic [5:0]  events,

  input  logic        push_acknowledge,
  output logic        push_request,
  output logic [8:0]  push_tag,
  output logic [63:0] push_data,
  output logic [12:0] noise_pre,
  output logic [12:0] noise_post
);

  // ---------------------------------------------------------------------------
  // Register map (word index of the byte address)
  // ---------------------------------------------------------------------------

  localparam logic [9:0]  INDEX_ID          = 10'h000;
  localparam logic [9:0]  INDEX_STATUS      = 10'h001;
  localparam logic [9:0]  INDEX_CFG_DATA_LO = 10'h002;
  localparam logic [9:0]  INDEX_CFG_DATA_HI = 10'h003;
  localparam logic [9:0]  INDEX_CFG_PUSH    = 10'h004;
  localparam logic [9:0]  INDEX_NOISE_PRE   = 10'h005;
  localparam logic [9:0]  INDEX_NOISE_POST  = 10'h006;
  localparam logic [9:0]  INDEX_POWER_PRE   = 10'h007;
  localparam logic [9:0]  INDEX_ROT_PRE     = 10'h008;
  localparam logic [9:0]  INDEX_POWER_POST  = 10'h009;
  localparam logic [9:0]  INDEX_ROT_POST    = 10'h00A;
  localparam logic [9:0]  INDEX_CHIP        = 10'h00B;
  localparam logic [9:0]  INDEX_PENDING     = 10'h00C;

  localparam logic [31:0] DESIGN_ID         = 32'h5349_4302;
  localparam logic [1:0]  RESPONSE_OKAY     = 2'b00;
  localparam logic [1:0]  RESPONSE_SLVERR   = 2'b10;

  logic        active;
  logic        core_ready_synced;
  logic        core_clear_n;
  logic [31:0] cfg_data_lo;
  logic [31:0] cfg_data_hi;
  logic [12:0] noise_pre_next;
  logic [12:0] noise_post_next;
  logic [8:0]  push_tag_next;
  logic [31:0] cfg_data_lo_next;
  logic [31:0] cfg_data_hi_next;
  logic [6:1]  sticky;
  logic [6:1]  sticky_clear;
  logic [31:0] status;

  logic        write_accept;
  logic        write_ready;
  logic [9:0]  write_index;
  logic        write_error;
  logic        write_done;
  logic        push_write;
  logic        read_accept;
  logic [9:0]  read_index;
  logic        read_error;
  logic [31:0] read_value;
  logic [1:0]  rot_read;
  logic [1:0]  rot_read_accept;
  logic [1:0]  rot_new;

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] new_value, input logic [3:0] strobe);
    logic [31:0] result;
    for (int lane = 0; lane < 4; lane++) begin
      result[8 * lane +: 8] = strobe[lane] ? new_value[8 * lane +: 8] : old_value[8 * lane +: 8];
    end
    return result;
  endfunction

  // A core reset clears the ready flag at the clk_core edge at which it
  // asserts, so that a push accepted at any later clk_axi edge is refused.
  // Its release still passes two flops.
  assign core_clear_n = reset_n & core_reset_n;

  sic_sync2 u_core_ready_sync (
    .clk     (clk),
    .reset_n (core_clear_n),
    .d       (core_ready),
    .q       (core_ready_synced)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
    end else begin
      active <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Write channel
  // ---------------------------------------------------------------------------

  // Both readies rise together one cycle after both valids are seen, so no
  // path runs from an AXI input to an AXI output inside one clock period.
  assign write_accept = write_ready & axi_awvalid & axi_wvalid;
  assign axi_awready  = write_ready;
  assign axi_wready   = write_ready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= active & axi_awvalid & axi_wvalid & ~axi_bvalid & ~write_ready;
    end
  end
  assign write_index  = axi_awaddr[11:2];

  always_comb begin
    case (write_index)
      INDEX_STATUS,
      INDEX_CFG_DATA_LO,
      INDEX_CFG_DATA_HI,
      INDEX_NOISE_PRE,
      INDEX_NOISE_POST: write_error = 1'b0;
      INDEX_CFG_PUSH:   write_error = push_request | ~core_ready_synced;
      default:          write_error = 1'b1;
    endcase

    // Addresses off a word boundary are unmapped
    if (axi_awaddr[1:0] != 2'd0) begin
      write_error = 1'b1;
    end
  end

  assign write_done       = write_accept & ~write_error;
  assign push_write       = write_done & (write_index == INDEX_CFG_PUSH);
  assign cfg_data_lo_next = merge_bytes(cfg_data_lo, axi_wdata, axi_wstrb);
  assign cfg_data_hi_next = merge_bytes(cfg_data_hi, axi_wdata, axi_wstrb);
  assign noise_pre_next   = 13'(merge_bytes({19'd0, noise_pre}, axi_wdata, axi_wstrb));
  assign noise_post_next  = 13'(merge_bytes({19'd0, noise_post}, axi_wdata, axi_wstrb));
  assign push_tag_next    = axi_wdata[8:0];
  assign sticky_clear     = (write_done & (write_index == INDEX_STATUS)) ? axi_wdata[6:1] : '0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      axi_bvalid  <= 1'b0;
      axi_bresp   <= RESPONSE_OKAY;
      cfg_data_lo <= '0;
      cfg_data_hi <= '0;
      sticky      <= '0;
    end else begin
      if (write_accept) begin
        axi_bvalid <= 1'b1;
        axi_bresp  <= write_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end

      if (write_done) begin
        case (write_index)
          INDEX_CFG_DATA_LO: cfg_data_lo <= cfg_data_lo_next;
          INDEX_CFG_DATA_HI: cfg_data_hi <= cfg_data_hi_next;
          default:           ;
        endcase
      end

      // An event in the cycle of a clearing write leaves its bit set
      sticky <= (sticky & ~sticky_clear) | events;
    end
  end

  // ---------------------------------------------------------------------------
  // Registers read by the core
  // ---------------------------------------------------------------------------

  // The AXI reset reaches these registers through their data, so the core
  // sees them change only at clock edges. A loss of lock clears them at
  // once, and the core with them. word_reset_n follows reset_n by one
  // clk_core edge, and the slave accepts no write while reset_n is low.
  always_ff @(posedge clk or negedge lock_reset_n) begin
    if (!lock_reset_n) begin
      push_request <= 1'b0;
      push_tag     <= '0;
      push_data    <= '0;
      noise_pre    <= '0;
      noise_post   <= '0;
    end else if (!word_reset_n) begin
      push_request <= 1'b0;
      push_tag     <= '0;
      noise_pre    <= '0;
      noise_post   <= '0;
    end else begin
      if (push_write) begin
        push_request <= 1'b1;
        push_tag     <= push_tag_next;
        push_data    <= {cfg_data_hi, cfg_data_lo};
      end else if (push_acknowledge | ~core_ready_synced) begin
        push_request <= 1'b0;
      end

      if (write_done & (write_index == INDEX_NOISE_PRE)) begin
        noise_pre <= noise_pre_next;
      end

      if (write_done & (write_index == INDEX_NOISE_POST)) begin
        noise_post <= noise_post_next;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read channel
  // ---------------------------------------------------------------------------

  assign read_accept = active & axi_arvalid & ~axi_rvalid;
  assign axi_arready = active & ~axi_rvalid;
  assign read_index  = axi_araddr[11:2];
  assign status      = {23'd0, running, 1'b0, sticky, pll_lock};

  always_comb begin
    read_error = 1'b0;
    case (read_index)
      INDEX_ID:          read_value = DESIGN_ID;
      INDEX_STATUS:      read_value = status;
      INDEX_CFG_DATA_LO: read_value = cfg_data_lo;
      INDEX_CFG_DATA_HI: read_value = cfg_data_hi;
      INDEX_CFG_PUSH:    read_value = {push_request, 22'd0, push_tag};
      INDEX_NOISE_PRE:   read_value = {19'd0, noise_pre};
      INDEX_NOISE_POST:  read_value = {19'd0, noise_post};
      INDEX_POWER_PRE:   read_value = {3'd0, power_pre};
      INDEX_ROT_PRE:     read_value = {window_pre, rot_new[0], 14'd0, rot_pre};
      INDEX_POWER_POST:  read_value = {3'd0, power_post};
      INDEX_ROT_POST:    read_value = {window_post, rot_new[1], 14'd0, rot_post};
      INDEX_CHIP:        read_value = {running, 16'd0, chip};
      INDEX_PENDING:     read_value = {28'd0, pending};
      default: begin
        read_value = '0;
        read_error = 1'b1;
      end
    endcase

    if (axi_araddr[1:0] != 2'd0) begin
      read_value = '0;
      read_error = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // New-window flags of ROT_PRE and ROT_POST
  // ---------------------------------------------------------------------------

  // A ROT is new until its register is read. The meter flags a latch for two
  // core cycles, which covers the first clk_axi edge that sees the new ROT,
  // so the flag and the figure change together at either phase. The flag
  // follows window_ended, so a core reset clears it with the meter.
  assign rot_read_accept[0] = read_accept & (read_index == INDEX_ROT_PRE) & (axi_araddr[1:0] == 2'd0);
  assign rot_read_accept[1] = read_accept & (read_index == INDEX_ROT_POST) & (axi_araddr[1:0] == 2'd0);
  assign rot_new[0]         = window_pre & (~rot_read[0] | rot_changed_pre);
  assign rot_new[1]         = window_post & (~rot_read[1] | rot_changed_post);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      rot_read <= '0;
    end else begin
      if (rot_read_accept[0]) begin
        rot_read[0] <= 1'b1;
      end else if (rot_changed_pre) begin
        rot_read[0] <= 1'b0;
      end
      if (rot_read_accept[1]) begin
        rot_read[1] <= 1'b1;
      end else if (rot_changed_post) begin
        rot_read[1] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      axi_rvalid <= 1'b0;
      axi_rdata  <= '0;
      axi_rresp  <= RESPONSE_OKAY;
    end else begin
      if (read_accept) begin
        axi_rvalid <= 1'b1;
        axi_rdata  <= read_value;
        axi_rresp  <= read_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

endmodule
