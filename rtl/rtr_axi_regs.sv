// AXI4-Lite registers

module rtr_axi_regs
  import rtr_pkg::*;
(
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        rst_n,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_awvalid,
  output logic        axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  output logic [2:0]  cfg_cube_id,
  output logic [15:0] cfg_route,
  output logic [3:0]  cfg_dateline,
  output logic [15:0] cfg_idle_interval,

  output logic [4:0]  cnt_index,
  input  logic [31:0] cnt_data
);

  // Response codes, driven only while a response is pending so reset leaves no unknown
  logic [1:0] write_resp_q;
  logic [1:0] read_resp_q;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        core_up;
  logic        core_live;

  logic        write_response;
  logic        write_accept;
  logic        write_done;
  logic        write_config;

  logic        address_take;
  logic        data_take;
  logic        address_present;
  logic        data_present;
  logic [11:2] write_address_q;
  logic [15:0] write_data_q;
  logic [1:0]  write_strobe_q;
  logic [11:2] write_address;
  logic [15:0] write_data;
  logic [1:0]  write_strobe;

  logic [4:0]  read_index_q;
  logic        read_response;
  logic        read_hold;
  logic        read_accept;
  logic        read_load;
  logic        read_answer;
  logic        read_done;
  logic        read_config;
  logic        read_counter;
  logic [31:0] config_data;

  logic [2:0]  cube_id;
  logic [15:0] route;
  logic [3:0]  dateline;
  logic [15:0] idle_interval;

  // Register the core reset in this clock
  always_ff @(posedge axi_clk) begin
    core_up <= rst_n;
  end

  assign core_live = core_up && rst_n;

  // Drive the handshake outputs
  // Only the two response valids must be low in every cycle in which the pin
  // is low, so each is one AND of its register and the pin. Every other
  // output comes from registers alone, which keeps the pin and the master's
  // valids off every other input-to-output path.
  assign axi_bvalid = write_response && axi_rst_n;
  assign axi_bresp = write_resp_q & {2{write_response}};
  assign axi_arready = !read_response && !read_hold;
  assign axi_rvalid = read_response && axi_rst_n;
  assign axi_rresp = read_resp_q & {2{read_response}};

  // Decode addresses
  assign write_config = write_address[11:4] == 8'h00;
  assign read_config = axi_araddr[11:4] == 8'h00;
  assign read_counter = axi_araddr[11:8] == ADDR_COUNTERS[11:8] && axi_araddr[7:2] < 6'(COUNTER_COUNT);

  // Take address and data beats, never while the pin is low
  assign address_take = axi_awready && axi_awvalid && axi_rst_n;
  assign data_take = axi_wready && axi_wvalid && axi_rst_n;

  always_ff @(posedge axi_clk) begin
    if (address_take) begin
      write_address_q <= axi_awaddr[11:2];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (data_take) begin
      write_data_q <= axi_wdata[15:0];
      write_strobe_q <= axi_wstrb[1:0];
    end
  end

  // Select the held beat or the one on the pins
  assign write_address = axi_awready ? axi_awaddr[11:2] : write_address_q;
  assign write_data = axi_wready ? axi_wdata[15:0] : write_data_q;
  assign write_strobe = axi_wready ? axi_wstrb[1:0] : write_strobe_q;

  // Perform the write once both halves are in and the response slot is free
  assign address_present = !axi_awready || address_take;
  assign data_present = !axi_wready || data_take;
  assign write_done = write_response && axi_bready;
  assign write_accept = address_present && data_present && (!write_response || axi_bready) && axi_rst_n;

  // Register the readies
  // Each ready is low while its beat is held. Both reset high, as the port
  // shows from the second AXI cycle of a reset, and no beat is taken then
  // because each take is qualified with the pin.
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_awready <= 1'b1;
      axi_wready <= 1'b1;
    end else begin
      axi_awready <= !address_present || write_accept;
      axi_wready <= !data_present || write_accept;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      write_response <= 1'b0;
    end else begin
      write_response <= write_accept || (write_response && !write_done);
    end
  end

  always_ff @(posedge axi_clk) begin
    if (write_accept) begin
      write_resp_q <= write_config ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // Write configuration
  // Clear on the pins themselves, at the edge where both resets are low, so a
  // read in the first cycle after the resets already returns zero.
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n && !rst_n) begin
      cube_id <= '0;
      route <= '0;
      dateline <= '0;
      idle_interval <= '0;
    end else if (write_accept && write_config) begin
      case (write_address[3:2])
        ADDR_CUBE_ID[3:2]: begin
          if (write_strobe[0]) cube_id <= write_data[2:0];
        end
        ADDR_ROUTE[3:2]: begin
          if (write_strobe[0]) route[7:0] <= write_data[7:0];
          if (write_strobe[1]) route[15:8] <= write_data[15:8];
        end
        ADDR_DATELINE[3:2]: begin
          if (write_strobe[0]) dateline <= write_data[3:0];
        end
        ADDR_TX_IDLE[3:2]: begin
          if (write_strobe[0]) idle_interval[7:0] <= write_data[7:0];
          if (write_strobe[1]) idle_interval[15:8] <= write_data[15:8];
        end
      endcase
    end
  end

  // Read configuration
  always_comb begin
    case (axi_araddr[3:2])
      ADDR_CUBE_ID[3:2]: config_data = {29'd0, cube_id};
      ADDR_ROUTE[3:2]: config_data = {16'd0, route};
      ADDR_DATELINE[3:2]: config_data = {28'd0, dateline};
      ADDR_TX_IDLE[3:2]: config_data = {16'd0, idle_interval};
    endcase
  end

  // Copy the configuration into the core clock
  // The extra core register makes a write apply from the second core cycle
  // after the AXI edge that performs it in every unit, and launches the
  // copies that cross the die from the core clock.
  always_ff @(posedge clk) begin
    cfg_cube_id <= cube_id;
    cfg_route <= route;
    cfg_dateline <= dateline;
    cfg_idle_interval <= idle_interval;
  end

  // Accept reads
  // A counter read while the core is in reset is held until the core is out
  // of reset, and then returns the cleared count. A read taken while the pin
  // is low loads only the data, which no valid shows.
  assign read_accept = axi_arready && axi_arvalid;
  assign read_done = read_response && axi_rready;
  assign read_load = read_hold || read_accept;
  assign read_answer = (read_accept && !read_counter) || (read_load && core_live);
  assign cnt_index = read_hold ? read_index_q : axi_araddr[6:2];

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      read_hold <= 1'b0;
    end else begin
      read_hold <= (read_hold || (read_accept && read_counter)) && !core_live;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_accept) begin
      read_index_q <= axi_araddr[6:2];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      read_response <= 1'b0;
    end else begin
      read_response <= read_answer || (read_response && !read_done);
    end
  end

  // Load the read data
  // The data and code are loaded at every read edge, held or not, because
  // neither shows until the valid rises. This keeps rst_n out of their
  // enables and its fanout small.
  always_ff @(posedge axi_clk) begin
    if (read_hold) begin
      axi_rdata <= cnt_data;
      read_resp_q <= RESP_OKAY;
    end else if (read_accept) begin
      if (read_config) begin
        axi_rdata <= config_data;
        read_resp_q <= RESP_OKAY;
      end else if (read_counter) begin
        axi_rdata <= cnt_data;
        read_resp_q <= RESP_OKAY;
      end else begin
        axi_rdata <= '0;
        read_resp_q <= RESP_SLVERR;
      end
    end
  end

endmodule
