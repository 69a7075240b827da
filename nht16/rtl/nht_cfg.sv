// AXI4-Lite slave for the table registers, on cfg_clk. A COMMAND write flips cmd_toggle toward
// the table port and we hold its B response until done_toggle comes back equal, or answer
// SLVERR once the core domain is seen in reset. No other write is accepted meanwhile, so the
// staging registers stay put and serve as the command payload. Reads are answered at any time.
module nht_cfg #(
  parameter int NUM_BANKS = 16
) (
  input  logic             clk,
  input  logic             cfg_reset,
  input  logic             core_reset,

  input  logic             axi_awvalid,
  output logic             axi_awready,
  input  logic [11:0]      axi_awaddr,
  input  logic [2:0]       axi_awprot,
  input  logic             axi_wvalid,
  output logic             axi_wready,
  input  logic [31:0]      axi_wdata,
  input  logic [3:0]       axi_wstrb,
  output logic             axi_bvalid,
  input  logic             axi_bready,
  output logic [1:0]       axi_bresp,
  input  logic             axi_arvalid,
  output logic             axi_arready,
  input  logic [11:0]      axi_araddr,
  input  logic [2:0]       axi_arprot,
  output logic             axi_rvalid,
  input  logic             axi_rready,
  output logic [31:0]      axi_rdata,
  output logic [1:0]       axi_rresp,

  output logic             cmd_toggle,
  output logic             cmd_read,
  output logic [3:0]       cmd_bank,
  output logic [7:0]       cmd_row,
  output logic             cmd_half,
  output logic [56:0]      cmd_data0,
  output logic [56:0]      cmd_data1,
  output logic [5:0]       inject_bit_a,
  output logic             inject_enable_a,
  output logic [5:0]       inject_bit_b,
  output logic             inject_enable_b,
  output logic [1:0]       inject_entry,
  input  logic             done_toggle,
  input  logic [56:0]      readback_data,
  input  logic             readback_corrected,
  input  logic             readback_uncorrectable,

  input  logic [4:0][15:0] counter_value,
  output logic [4:0]       counter_clear
);

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_PARAMS = 12'h004;
  localparam logic [11:0] ADDR_COMMAND = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_WDATA0_LO = 12'h020;
  localparam logic [11:0] ADDR_WDATA0_HI = 12'h024;
  localparam logic [11:0] ADDR_WDATA1_LO = 12'h028;
  localparam logic [11:0] ADDR_WDATA1_HI = 12'h02C;
  localparam logic [11:0] ADDR_INJECT = 12'h030;
  localparam logic [11:0] ADDR_RDATA_LO = 12'h040;
  localparam logic [11:0] ADDR_RDATA_HI = 12'h044;
  localparam logic [11:0] ADDR_CNT_CORRECTED = 12'h050;
  localparam logic [11:0] ADDR_CNT_UNCORRECTABLE = 12'h054;
  localparam logic [11:0] ADDR_CNT_HOLD = 12'h058;
  localparam logic [11:0] ADDR_CNT_WAIT = 12'h05C;
  localparam logic [11:0] ADDR_CNT_RANGE = 12'h060;

  // ID[7:0] is the revision, stepped by every metal change.
  localparam logic [31:0] ID_VALUE = 32'h4E48_5402;
  localparam logic [31:0] PARAMS_VALUE = {16'(NUM_BANKS * 512), 11'b0, 5'(NUM_BANKS)};

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        write_ready;
  logic        read_ready;
  logic        write_idle;
  logic        write_accept;
  logic        write_okay;
  logic        write_command;
  logic        command_pending;
  logic        command_done;
  logic        command_cut;

  logic        read_accept;
  logic        read_okay;
  logic [31:0] read_value;

  logic [56:0] rdata_reg;
  logic        status_corrected;
  logic        status_uncorrectable;

  logic        unused_inputs;

  assign unused_inputs = ^{axi_awprot, axi_wstrb, axi_arprot};

  // Write decode
  // WSTRB is ignored, so every accepted write sets the whole register.
  always_comb begin
    case (axi_awaddr)
      ADDR_COMMAND:           write_okay = axi_wdata[12:8] < 5'(NUM_BANKS);
      ADDR_WDATA0_LO,
      ADDR_WDATA0_HI,
      ADDR_WDATA1_LO,
      ADDR_WDATA1_HI,
      ADDR_INJECT,
      ADDR_CNT_CORRECTED,
      ADDR_CNT_UNCORRECTABLE,
      ADDR_CNT_HOLD,
      ADDR_CNT_WAIT,
      ADDR_CNT_RANGE:         write_okay = 1'b1;
      default:                write_okay = 1'b0;
    endcase
  end

  assign write_accept = axi_awready & axi_awvalid & axi_wvalid;
  assign write_command = write_accept & write_okay & (axi_awaddr == ADDR_COMMAND);

  // Command completion
  // The table port loads its read-back register at the core edge that flips done_toggle,
  // and we see the flip one core cycle later at the earliest, so the decoded read-back
  // reaches rdata_reg as an ordinary one-cycle path.
  assign command_cut = command_pending & core_reset;
  assign command_done = command_pending & !core_reset & (done_toggle == cmd_toggle);

  // Write channel
  // AWREADY and WREADY rise together one cycle after both valids are seen, so an address
  // and its data are always taken at the same edge. The ready registers were loaded before
  // the edge that asserts a reset, so we gate them with both resets to accept nothing in reset.
  assign axi_awready = write_ready & !cfg_reset & !core_reset;
  assign axi_wready = write_ready & !cfg_reset & !core_reset;
  assign write_idle = !axi_bvalid & !command_pending & !core_reset;

  always_ff @(posedge clk) begin
    if (cfg_reset) begin
      write_ready <= 1'b0;
      command_pending <= 1'b0;
      cmd_toggle <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
    end else begin
      write_ready <= !write_ready & write_idle & axi_awvalid & axi_wvalid;

      if (write_command) begin
        command_pending <= 1'b1;
        cmd_toggle <= !cmd_toggle;
      end else if (write_accept) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= write_okay ? RESP_OKAY : RESP_SLVERR;
      end else if (command_cut) begin
        command_pending <= 1'b0;
        axi_bvalid <= 1'b1;
        axi_bresp <= RESP_SLVERR;
      end else if (command_done) begin
        command_pending <= 1'b0;
        axi_bvalid <= 1'b1;
        axi_bresp <= RESP_OKAY;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  // Command and staging registers
  always_ff @(posedge clk) begin
    if (cfg_reset) begin
      cmd_read <= 1'b0;
      cmd_bank <= '0;
      cmd_row <= '0;
      cmd_half <= 1'b0;
      cmd_data0 <= '0;
      cmd_data1 <= '0;
      inject_bit_a <= '0;
      inject_enable_a <= 1'b0;
      inject_bit_b <= '0;
      inject_enable_b <= 1'b0;
      inject_entry <= '0;
    end else if (write_accept && write_okay) begin
      case (axi_awaddr)
        ADDR_COMMAND: begin
          cmd_row <= axi_wdata[7:0];
          cmd_bank <= axi_wdata[11:8];
          cmd_half <= axi_wdata[16];
          cmd_read <= axi_wdata[24];
        end
        ADDR_WDATA0_LO: cmd_data0[31:0] <= axi_wdata;
        ADDR_WDATA0_HI: cmd_data0[56:32] <= axi_wdata[24:0];
        ADDR_WDATA1_LO: cmd_data1[31:0] <= axi_wdata;
        ADDR_WDATA1_HI: cmd_data1[56:32] <= axi_wdata[24:0];
        ADDR_INJECT: begin
          inject_bit_a <= axi_wdata[5:0];
          inject_enable_a <= axi_wdata[6];
          inject_bit_b <= axi_wdata[13:8];
          inject_enable_b <= axi_wdata[14];
          inject_entry <= axi_wdata[17:16];
        end
        default: ;
      endcase
    end

    // One-shot injection
    // The row write that used INJECT clears its enables and entry selects as it completes.
    // No write is accepted while a command is pending, so the two never meet.
    if (!cfg_reset && command_done && !cmd_read) begin
      inject_enable_a <= 1'b0;
      inject_enable_b <= 1'b0;
      inject_entry <= '0;
    end
  end

  // Counter clears
  // Each clear is high for one cfg cycle, which the counters see at two core edges.
  always_ff @(posedge clk) begin
    if (cfg_reset) begin
      counter_clear <= '0;
    end else begin
      counter_clear[0] <= write_accept & (axi_awaddr == ADDR_CNT_CORRECTED);
      counter_clear[1] <= write_accept & (axi_awaddr == ADDR_CNT_UNCORRECTABLE);
      counter_clear[2] <= write_accept & (axi_awaddr == ADDR_CNT_HOLD);
      counter_clear[3] <= write_accept & (axi_awaddr == ADDR_CNT_WAIT);
      counter_clear[4] <= write_accept & (axi_awaddr == ADDR_CNT_RANGE);
    end
  end

  // Read-back registers
  always_ff @(posedge clk) begin
    if (cfg_reset) begin
      rdata_reg <= '0;
      status_corrected <= 1'b0;
      status_uncorrectable <= 1'b0;
    end else if (command_done && cmd_read) begin
      rdata_reg <= readback_data;
      status_corrected <= readback_corrected;
      status_uncorrectable <= readback_uncorrectable;
    end
  end

  // Read decode
  // The counters are core registers that we sample directly, a timed path of one core cycle.
  always_comb begin
    read_okay = 1'b1;
    read_value = '0;
    case (axi_araddr)
      ADDR_ID:                read_value = ID_VALUE;
      ADDR_PARAMS:            read_value = PARAMS_VALUE;
      ADDR_COMMAND:           read_value = {7'b0, cmd_read, 7'b0, cmd_half, 4'b0, cmd_bank, cmd_row};
      ADDR_STATUS:            read_value = {30'b0, status_uncorrectable, status_corrected};
      ADDR_WDATA0_LO:         read_value = cmd_data0[31:0];
      ADDR_WDATA0_HI:         read_value = {7'b0, cmd_data0[56:32]};
      ADDR_WDATA1_LO:         read_value = cmd_data1[31:0];
      ADDR_WDATA1_HI:         read_value = {7'b0, cmd_data1[56:32]};
      ADDR_INJECT:            read_value = {14'b0, inject_entry, 1'b0, inject_enable_b, inject_bit_b, 1'b0, inject_enable_a, inject_bit_a};
      ADDR_RDATA_LO:          read_value = rdata_reg[31:0];
      ADDR_RDATA_HI:          read_value = {7'b0, rdata_reg[56:32]};
      ADDR_CNT_CORRECTED:     read_value = {16'b0, counter_value[0]};
      ADDR_CNT_UNCORRECTABLE: read_value = {16'b0, counter_value[1]};
      ADDR_CNT_HOLD:          read_value = {16'b0, counter_value[2]};
      ADDR_CNT_WAIT:          read_value = {16'b0, counter_value[3]};
      ADDR_CNT_RANGE:         read_value = {16'b0, counter_value[4]};
      default:                read_okay = 1'b0;
    endcase
  end

  assign axi_arready = read_ready & !cfg_reset & !core_reset;
  assign read_accept = axi_arready & axi_arvalid;

  // Read channel
  always_ff @(posedge clk) begin
    if (cfg_reset) begin
      read_ready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rdata <= '0;
      axi_rresp <= RESP_OKAY;
    end else begin
      read_ready <= !core_reset & !read_accept & !(axi_rvalid & !axi_rready);

      if (read_accept) begin
        axi_rvalid <= 1'b1;
        axi_rdata <= read_value;
        axi_rresp <= read_okay ? RESP_OKAY : RESP_SLVERR;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  // Reset seen
  // The checks start after the first reset, because the state before it is arbitrary. The
  // register feeds only assertions, so synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (cfg_reset) begin
      reset_seen <= 1'b1;
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (cfg_reset !== 1'b0 || !reset_seen) !(write_accept && (command_pending || axi_bvalid)));

  assert property (@(posedge clk) disable iff (cfg_reset !== 1'b0 || !reset_seen) !(read_accept && axi_rvalid));

endmodule
