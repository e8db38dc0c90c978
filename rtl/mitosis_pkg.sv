// Sizes shared across the deghosting engine
package mitosis_pkg;

  localparam int HORIZONTAL_OFFSETS = 10;
  localparam int WINDOW_PIXELS = 15 + HORIZONTAL_OFFSETS;
  localparam int PIXEL_BITS = 12;

endpackage
