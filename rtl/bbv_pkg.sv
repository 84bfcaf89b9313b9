// Sizes shared by the sector partition and the top
package bbv_pkg;

  // Clusters kept per sector. The top instantiates the sectors without an
  // override, so both levels take it from here.
  localparam int CLUSTERS_PER_SECTOR = 4;

endpackage
