module axi_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             core_rst_early_n,
  input  logic             access_enable,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]       axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             axi_awvalid,
  output logic             axi_awready,
  input  logic [31:0]      axi_wdata,
  input  logic [3:0]       axi_wstrb,
  input  logic             axi_wvalid,
  output logic             axi_wready,
  output logic [1:0]       axi_bresp,
  output logic             axi_bvalid,
  input  logic             axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]       axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             axi_arvalid,
  output logic             axi_arready,
  output logic [31:0]      axi_rdata,
  output logic [1:0]       axi_rresp,
  output logic             axi_rvalid,
  input  logic             axi_rready,

  output logic             write_request,
  output logic [5:0]       write_select,
  output logic [31:0]      write_data,
  output logic [3:0]       write_strobe,
  input  logic             write_acknowledge,

  input  logic [7:0]       mirror_lane_control,
  input  logic [15:0]      mirror_period,
  input  logic [15:0]      mirror_offset,
  input  logic [15:0]      mirror_pacing,
  input  logic [16:0]      mirror_link_status,
  input  logic [20:0]      mirror_events,
  input  logic [3:0][23:0] mirror_corrected,
  input  logic [3:0][15:0] mirror_failed,
  input  logic [3:0][15:0] mirror_slips,
  input  logic [3:0][15:0] mirror_deskew
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
  localparam logic [15:0] BLOCK_CODE = 16'h4A52;
  localparam logic [7:0] BASE_REVISION = 8'd2;
  localparam logic [7:0] METAL_REVISION = 8'd1;
  localparam logic [31:0] DEVICE_ID = {BLOCK_CODE, BASE_REVISION, METAL_REVISION};

  typedef enum logic [2:0] {
    IDLE,
    WRITE_OFFER,
    WRITE_WAIT,
    WRITE_RESPONSE,
    READ_OFFER,
    READ_DATA,
    READ_RESPONSE
  } state_t;

  state_t      state;
  logic        write_offer;
  logic        read_offer;
  logic        write_answer;
  logic        read_answer;
  logic        access_open;
  logic [5:0]  write_register;
  logic [5:0]  write_map;
  logic        write_mapped;
  logic [5:0]  read_register;
  logic [31:0] read_value;
  logic        read_mapped;
  logic [1:0]  lane_index;

  assign access_open = access_enable & core_rst_early_n;

  // readies and responses drop in the first cycle of a cfg reset
  assign axi_awready = write_offer & rst_n;
  assign axi_wready = write_offer & rst_n;
  assign axi_arready = read_offer & rst_n;
  assign axi_bvalid = write_answer & rst_n;
  assign axi_rvalid = read_answer & rst_n;

  // write decode: LANE_CTRL, RELEASE_PERIOD, RELEASE_OFFSET, PACING_BEATS, COMMAND, EVENTS
  assign write_register = axi_awaddr[7:2];

  assign write_mapped = write_register < 6'd24;

  always_comb begin
    case (write_register)
      6'd1: write_map = 6'b000001;
      6'd2: write_map = 6'b000010;
      6'd3: write_map = 6'b000100;
      6'd4: write_map = 6'b001000;
      6'd5: write_map = 6'b010000;
      6'd7: write_map = 6'b100000;
      default: write_map = 6'd0;
    endcase
  end

  // read decode from the mirror
  assign lane_index = read_register[3:2] - 2'd2;

  always_comb begin
    read_value = 32'd0;
    read_mapped = 1'b1;
    if (read_register >= 6'd8 && read_register < 6'd24) begin
      case (read_register[1:0])
        2'd0: read_value = {8'd0, mirror_corrected[lane_index]};
        2'd1: read_value = {16'd0, mirror_failed[lane_index]};
        2'd2: read_value = {16'd0, mirror_slips[lane_index]};
        default: read_value = {16'd0, mirror_deskew[lane_index]};
      endcase
    end else begin
      case (read_register)
        6'd0: read_value = DEVICE_ID;
        6'd1: read_value = {24'd0, mirror_lane_control};
        6'd2: read_value = {16'd0, mirror_period};
        6'd3: read_value = {16'd0, mirror_offset};
        6'd4: read_value = {16'd0, mirror_pacing};
        6'd5: read_value = 32'd0;
        6'd6: read_value = {15'd0, mirror_link_status};
        6'd7: read_value = {11'd0, mirror_events};
        default: read_mapped = 1'b0;
      endcase
    end
  end

  // one transaction at a time, a write ahead of a read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      write_offer <= 1'b0;
      write_answer <= 1'b0;
      axi_bresp <= RESPONSE_OKAY;
      read_offer <= 1'b0;
      read_answer <= 1'b0;
      axi_rresp <= RESPONSE_OKAY;
      axi_rdata <= 32'd0;
      write_request <= 1'b0;
      write_select <= 6'd0;
      write_data <= 32'd0;
      write_strobe <= 4'd0;
      read_register <= 6'd0;
    end else begin
      case (state)
        IDLE: begin
          if (access_open && axi_awvalid && axi_wvalid && !write_acknowledge) begin
            write_offer <= 1'b1;
            state <= WRITE_OFFER;
          end else if (access_open && axi_arvalid) begin
            read_offer <= 1'b1;
            state <= READ_OFFER;
          end
        end

        // a master that withdraws its valids before the handshake leaves nothing to carry out
        WRITE_OFFER: begin
          write_offer <= 1'b0;
          write_select <= write_map;
          write_data <= axi_wdata;
          write_strobe <= axi_wstrb;
          if (!(axi_awvalid && axi_wvalid)) begin
            state <= IDLE;
          end else if (write_map != 6'd0) begin
            write_request <= 1'b1;
            state <= WRITE_WAIT;
          end else begin
            write_answer <= 1'b1;
            axi_bresp <= write_mapped ? RESPONSE_OKAY : RESPONSE_SLVERR;
            state <= WRITE_RESPONSE;
          end
        end

        // a core reset before the acknowledge loses the write
        WRITE_WAIT: begin
          if (!core_rst_early_n || write_acknowledge) begin
            write_request <= 1'b0;
            write_answer <= 1'b1;
            axi_bresp <= core_rst_early_n ? RESPONSE_OKAY : RESPONSE_SLVERR;
            state <= WRITE_RESPONSE;
          end
        end

        WRITE_RESPONSE: begin
          if (axi_bready) begin
            write_answer <= 1'b0;
            axi_bresp <= RESPONSE_OKAY;
            state <= IDLE;
          end
        end

        READ_OFFER: begin
          read_offer <= 1'b0;
          read_register <= axi_araddr[7:2];
          state <= axi_arvalid ? READ_DATA : IDLE;
        end

        READ_DATA: begin
          read_answer <= 1'b1;
          axi_rdata <= read_value;
          axi_rresp <= read_mapped ? RESPONSE_OKAY : RESPONSE_SLVERR;
          state <= READ_RESPONSE;
        end

        READ_RESPONSE: begin
          if (axi_rready) begin
            read_answer <= 1'b0;
            axi_rdata <= 32'd0;
            axi_rresp <= RESPONSE_OKAY;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
