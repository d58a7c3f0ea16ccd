module symbol_buffer
  import jrx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [GROUP_WIDTH-1:0] sym_data,
  input  logic                   sym_valid,
  input  logic                   sym_start,
  input  logic                   sym_first,
  output logic [8:0]             write_tag,

  output logic [GROUP_WIDTH-1:0] read_data,
  output logic                   read_valid,
  output logic                   read_start,
  output logic                   read_first,
  output logic [8:0]             read_tag
);

  localparam int BANKS = 4;
  localparam int WORD_WIDTH = 64;

  // the read is issued two cycles ahead, one for the macro and one for the output register
  localparam logic [8:0] READ_START_ADDRESS = 9'(512 - (BUFFER_DELAY - 2));
  localparam logic [8:0] LAST_UNWRITTEN = 9'(BUFFER_DELAY - 3);

  logic [8:0] write_address;
  logic [8:0] read_address;
  logic read_primed;
  logic [1:0] read_bank;
  logic [8:0] returned_address;
  logic returned_primed;

  logic [WORD_WIDTH-1:0] write_word;
  logic [BANKS-1:0] write_select;
  logic [BANKS-1:0] read_select;
  logic [BANKS-1:0] write_clock;
  logic [BANKS-1:0] read_clock;
  logic [WORD_WIDTH-1:0] bank_data [BANKS];
  logic [WORD_WIDTH-1:0] selected;

  // addresses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '0;
      read_address <= READ_START_ADDRESS;
      read_primed <= 1'b0;
    end else begin
      write_address <= write_address + 1'b1;
      read_address <= read_address + 1'b1;
      if (write_address == LAST_UNWRITTEN) begin
        read_primed <= 1'b1;
      end
    end
  end

  assign write_tag = write_address;
  assign write_word = {{(WORD_WIDTH - GROUP_WIDTH - 3){1'b0}}, sym_first, sym_start, sym_valid, sym_data};

  // banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign write_select[bank] = (write_address[8:7] == 2'(bank));
    assign read_select[bank] = (read_address[8:7] == 2'(bank));

    clock_gate u_write_gate (
      .enable      (write_select[bank]),
      .test_enable (scan_en),
      .clk         (clk),
      .gated_clk   (write_clock[bank])
    );

    clock_gate u_read_gate (
      .enable      (read_select[bank]),
      .test_enable (scan_en),
      .clk         (clk),
      .gated_clk   (read_clock[bank])
    );

    sram_2p_128x64 u_sram (
      .read_clk      (read_clock[bank]),
      .read_enable   (read_select[bank]),
      .read_address  (read_address[6:0]),
      .read_data     (bank_data[bank]),
      .write_clk     (write_clock[bank]),
      .write_enable  (write_select[bank]),
      .write_address (write_address[6:0]),
      .write_data    (write_word),
      .write_mask    ({WORD_WIDTH{1'b1}})
    );
  end

  // read return
  always_ff @(posedge clk) begin
    read_bank <= read_address[8:7];
    returned_address <= read_address;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned_primed <= 1'b0;
    end else begin
      returned_primed <= read_primed;
    end
  end

  assign selected = bank_data[read_bank];

  always_ff @(posedge clk) begin
    read_data <= selected[GROUP_WIDTH-1:0];
    read_tag <= returned_address;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_start <= 1'b0;
      read_first <= 1'b0;
    end else begin
      read_valid <= returned_primed && selected[GROUP_WIDTH];
      read_start <= returned_primed && selected[GROUP_WIDTH+1];
      read_first <= returned_primed && selected[GROUP_WIDTH+2];
    end
  end

endmodule
