// Shared sizes and context types
package csi_pkg;

  // Lanes of the MAC array: 4 is nearer the planned size (65,294 cells against 82,383 at 8)
  localparam int LANES = 4;

  localparam int PORTS_MAX = 32;
  localparam int UNITS_MAX = 38;
  localparam int SELECTED_MAX = 8;
  localparam int LAYERS_MAX = 4;
  localparam int DELAYS_MAX = 16;

  typedef struct packed {
    logic [5:0] ports;     // P
    logic [5:0] units;     // N3
    logic [2:0] selected;  // L
    logic [2:0] stride;    // d
    logic [2:0] rank;      // R
    logic [4:0] delays;    // M
    logic [5:0] window;    // W
    logic [7:0] kept;      // K0
  } csi_config_t;

  // Weight 4l+a holds {Q, I}
  typedef logic [15:0][31:0] csi_weights_t;

  // Selected port numbers sel[k]
  typedef logic [SELECTED_MAX-1:0][4:0] csi_port_list_t;

  // Window starts s[l] and delay offsets o[l][j]
  typedef logic [LAYERS_MAX-1:0][5:0] csi_starts_t;
  typedef logic [LAYERS_MAX-1:0][DELAYS_MAX-1:0][4:0] csi_offsets_t;

endpackage
