// Channel buffer: two halves of five 256x128 banks, one write port and one read port
module csi_chan_buf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Write port from capture
  input  logic         wr_en,
  input  logic         wr_half,
  input  logic [10:0]  wr_addr,
  input  logic [127:0] wr_data,

  // Read port from the MAC array
  input  logic         rd_en,
  input  logic         rd_half,
  input  logic [10:0]  rd_addr,
  output logic [127:0] rd_data
);

  localparam int BANKS = 10;
  localparam int GROUPS = 8;
  localparam int GROUP_BITS = 128 / GROUPS;

  logic [BANKS-1:0]        write_hit;
  logic [BANKS-1:0]        read_hit;
  logic [BANKS-1:0][127:0] bank_data;

  for (genvar i = 0; i < BANKS; i++) begin : gen_bank
    localparam logic       HALF = 1'(i / 5);
    localparam logic [2:0] BANK = 3'(i % 5);

    assign write_hit[i] = wr_en & wr_half == HALF & wr_addr[10:8] == BANK;
    assign read_hit[i] = rd_en & rd_half == HALF & rd_addr[10:8] == BANK;

    csi_sram_256x128 u_sram (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (write_hit[i] | read_hit[i]),
      .write   (write_hit[i]),
      .addr    (write_hit[i] ? wr_addr[7:0] : rd_addr[7:0]),
      .wdata   (wr_data),
      .rdata   (bank_data[i])
    );
  end

  // Read data: the bank read in the previous cycle
  // Each 16-bit slice of the read mux gets its own copy of the bank select, so that a
  // select flop drives 16 mux bits beside it rather than a net across all 128. The eight
  // copies are equal, and synthesis keeps them because it keeps every register.
  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    logic [BANKS-1:0]      read_select;
    logic [GROUP_BITS-1:0] slice;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_select <= '0;
      end else begin
        read_select <= read_hit & ~write_hit;
      end
    end

    always_comb begin
      slice = '0;
      for (int i = 0; i < BANKS; i++) begin
        slice = slice | bank_data[i][GROUP_BITS*g +: GROUP_BITS] & {GROUP_BITS{read_select[i]}};
      end
    end

    assign rd_data[GROUP_BITS*g +: GROUP_BITS] = slice;
  end

  // The write wins a bank that both ports hit, which the control must never allow
  bank_conflict : assert property (@(posedge clk) disable iff (!rst_n)
    !(wr_en && rd_en && wr_half == rd_half && wr_addr[10:8] == rd_addr[10:8]))
    else $error("channel buffer: write and read hit bank %0d of half %0d in one cycle",
                wr_addr[10:8], wr_half);

endmodule
