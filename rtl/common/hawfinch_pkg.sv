// Sizing constants shared by the lanes and the adaptation engine.
package hawfinch_pkg;

  localparam int MEM_TAPS = 3;             // memory taps per path, 1 to 3
  localparam int FIT_SIZE = 3*MEM_TAPS+2;  // coefficients fitted per path

endpackage
