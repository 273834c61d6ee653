// Matcher constants
package smu_pkg;

  // comparators per partition, set after the first synthesis
  localparam int COMPARATORS = 8;

  // band and partition sizes
  localparam int PARTITIONS = 4;
  localparam int BAND_KEYPOINTS = 256;
  localparam int IMAGE_WIDTH = 1280;
  localparam int IMAGE_HEIGHT = 960;

  // distance of no candidate
  localparam logic [8:0] DIST_NONE = 9'd511;

  // one comparator's group result: entry, second distance, best distance
  localparam int RESULT_BITS = 24;

  // fixed entry-read latency across the partition boundary, port to port
  localparam int ENT_LATENCY = 4;

  // keypoint write credits of one partition
  localparam int KW_CREDITS = 2;

  // memory numbering in the BIST status
  localparam int MACROS = 20;

endpackage
