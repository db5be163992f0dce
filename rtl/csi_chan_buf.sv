// Channel buffer: two halves of five 256x128 banks, one write port and one read port
module csi_chan_buf (
  input  logic         clk,
  input  logic         rst_n,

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

  logic [BANKS-1:0]        write_hit;
  logic [BANKS-1:0]        read_hit;
  logic [BANKS-1:0]        read_select;
  logic [BANKS-1:0][127:0] bank_data;

  for (genvar i = 0; i < BANKS; i++) begin : gen_bank
    localparam logic       HALF = 1'(i / 5);
    localparam logic [2:0] BANK = 3'(i % 5);

    assign write_hit[i] = wr_en & wr_half == HALF & wr_addr[10:8] == BANK;
    assign read_hit[i] = rd_en & rd_half == HALF & rd_addr[10:8] == BANK;

    csi_sram_256x128 u_sram (
      .clk    (clk),
      .enable (write_hit[i] | read_hit[i]),
      .write  (write_hit[i]),
      .addr   (write_hit[i] ? wr_addr[7:0] : rd_addr[7:0]),
      .wdata  (wr_data),
      .rdata  (bank_data[i])
    );
  end

  // Read data: the bank read in the previous cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= '0;
    end else begin
      read_select <= read_hit & ~write_hit;
    end
  end

  always_comb begin
    rd_data = '0;
    for (int i = 0; i < BANKS; i++) begin
      rd_data = rd_data | bank_data[i] & {128{read_select[i]}};
    end
  end

  // The write wins a bank that both ports hit, which the control must never allow
  bank_conflict : assert property (@(posedge clk) disable iff (!rst_n)
    !(wr_en && rd_en && wr_half == rd_half && wr_addr[10:8] == rd_addr[10:8]))
    else $error("channel buffer: write and read hit bank %0d of half %0d in one cycle",
                wr_addr[10:8], wr_half);

endmodule
