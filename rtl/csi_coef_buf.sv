// Coefficient buffer: two SRAM sets with the per-word normalizer and exponents.
// A combine word of eight 35-bit complex values arrives with a strobe and stays on
// the inputs for four cycles. We take its block exponent in the strobe cycle,
// convert three ports a cycle in the next three, and write the 160-bit mantissa
// word in the fifth. Reads return the word and the shift emax - e a cycle later.
module csi_coef_buf
  import csi_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          set,
  input  logic                          clear,

  // Combine words
  input  logic                          norm_valid,
  input  logic [1:0]                    norm_layer,
  input  logic [5:0]                    norm_unit,
  input  logic [SELECTED_MAX-1:0][69:0] norm_data,
  output logic                          busy,

  // Projection reads
  input  logic                          rd_en,
  input  logic [1:0]                    rd_layer,
  input  logic [5:0]                    rd_unit,
  output logic [159:0]                  rd_data,
  output logic [4:0]                    rd_shift
);

  // Block exponent of the word
  // The longest magnitude of the word is the bit length of the OR of all parts with
  // their sign folded away, so no per-part compare is needed.
  logic [33:0] folded;
  logic [5:0]  length;
  logic [4:0]  exponent;

  always_comb begin
    folded = '0;
    for (int k = 0; k < SELECTED_MAX; k++) begin
      folded = folded | (norm_data[k][33:0] ^ {34{norm_data[k][34]}});
      folded = folded | (norm_data[k][68:35] ^ {34{norm_data[k][69]}});
    end
    length = '0;
    for (int b = 0; b < 34; b++) begin
      if (folded[b]) begin
        length = 6'(b + 1);
      end
    end
  end

  assign exponent = (length > 6'd9) ? 5'(length - 6'd9) : 5'd0;

  // Conversion steps
  logic       converting;
  logic [1:0] step;
  logic [4:0] word_exponent;
  logic [1:0] word_layer;
  logic [5:0] word_unit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      converting <= 1'b0;
      step <= '0;
      word_exponent <= '0;
      word_layer <= '0;
      word_unit <= '0;
    end else if (norm_valid) begin
      converting <= 1'b1;
      step <= '0;
      word_exponent <= exponent;
      word_layer <= norm_layer;
      word_unit <= norm_unit;
    end else if (converting) begin
      step <= step + 2'd1;
      if (step == 2'd2) begin
        converting <= 1'b0;
      end
    end
  end

  // Mantissa: sat10((x + 2^(e-1)) >>> e), and x itself for e = 0
  // We shift 2x right by e, so both cases become one rounding step. The exponent
  // keeps the shifted value within 11 bits, so only those are formed.
  function automatic logic [9:0] mantissa(input logic [34:0] value, input logic [4:0] shift);
    logic signed [35:0] doubled;
    logic        [10:0] shifted;
    logic        [10:0] rounded;
    doubled = $signed({value, 1'b0});
    shifted = 11'(doubled >>> shift);
    rounded = {shifted[10], shifted[10:1]} + {10'd0, shifted[0]};
    if (!rounded[10] && rounded[9]) begin
      mantissa = 10'h1ff;
    end else begin
      mantissa = rounded[9:0];
    end
  endfunction

  logic [SELECTED_MAX-1:0][19:0] mantissas;
  logic [159:0]                  mantissa_word;
  logic                          mantissa_clk;

  csi_clock_gate u_mantissa_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (converting),
    .scan_en   (scan_en),
    .gated_clk (mantissa_clk)
  );

  always_ff @(posedge mantissa_clk) begin
    if (!rst_n) begin
      mantissas <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        for (int k = 0; k < SELECTED_MAX; k++) begin
          if (k == 3 * int'(step) + i) begin
            mantissas[k] <= {mantissa(norm_data[k][69:35], word_exponent), mantissa(norm_data[k][34:0], word_exponent)};
          end
        end
      end
    end
  end

  assign mantissa_word = mantissas;

  // Word write
  logic       write;
  logic [7:0] write_addr;
  logic [4:0] write_exponent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write <= 1'b0;
      write_addr <= '0;
      write_exponent <= '0;
    end else begin
      write <= converting && (step == 2'd2);
      write_addr <= {word_layer, word_unit};
      write_exponent <= word_exponent;
    end
  end

  assign busy = norm_valid | converting | write;

  // Exponents, one clock gate a layer
  logic [LAYERS_MAX-1:0][UNITS_MAX-1:0][4:0] exponents;
  logic [LAYERS_MAX-1:0][4:0]                layer_max;

  for (genvar l = 0; l < LAYERS_MAX; l++) begin : gen_layer
    logic                      layer_clk;
    logic [UNITS_MAX-1:0][4:0] unit_exponents;

    csi_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (write && (write_addr[7:6] == 2'(l))),
      .scan_en   (scan_en),
      .gated_clk (layer_clk)
    );

    always_ff @(posedge layer_clk) begin
      if (!rst_n) begin
        unit_exponents <= '0;
      end else begin
        unit_exponents[write_addr[5:0]] <= write_exponent;
      end
    end

    assign exponents[l] = unit_exponents;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layer_max <= '0;
    end else if (clear) begin
      layer_max <= '0;
    end else if (write && (write_exponent > layer_max[write_addr[7:6]])) begin
      layer_max[write_addr[7:6]] <= write_exponent;
    end
  end

  // Exponent of the unit read
  // We pick the unit by compare rather than by index, because a 6-bit index could pass
  // the 38 entries. Reads stay below N3, so units 38 to 63 never occur and read as 0.
  logic [4:0] unit_exponent;

  always_comb begin
    unit_exponent = '0;
    for (int t = 0; t < UNITS_MAX; t++) begin
      if (rd_unit == 6'(t)) begin
        unit_exponent = exponents[rd_layer][t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_shift <= '0;
    end else if (rd_en) begin
      rd_shift <= layer_max[rd_layer] - unit_exponent;
    end
  end

  // SRAM sets
  logic         read_set;
  logic [159:0] set_data [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_set <= 1'b0;
    end else if (rd_en) begin
      read_set <= set;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : gen_set
    logic       enable;
    logic [7:0] addr;

    assign enable = (write || rd_en) && (set == s[0]);
    assign addr = write ? write_addr : {rd_layer, rd_unit};

    csi_sram_256x128 u_wide (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (enable),
      .write   (write),
      .addr    (addr),
      .wdata   (mantissa_word[127:0]),
      .rdata   (set_data[s][127:0])
    );

    csi_sram_256x32 u_narrow (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (enable),
      .write   (write),
      .addr    (addr),
      .wdata   (mantissa_word[159:128]),
      .rdata   (set_data[s][159:128])
    );
  end

  assign rd_data = set_data[read_set];

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write && rd_en)) else $error("coefficient read during a write");
      assert (!(norm_valid && converting)) else $error("coefficient word before the last converted");
    end
  end

endmodule
