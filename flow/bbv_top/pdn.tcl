# Top grid: TopMetal2 across the die, TopMetal1 up and down to the Metal1 rails of the top's own rows

# The top's rows run horizontally like TopMetal2, so TopMetal1 straps bring the
# supply down to them
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 75.6 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Sectors: their TopMetal1 straps are their supply pins, met by TopMetal2
define_pdn_grid -name sector -macro -cells bbv_sector -voltage_domains CORE
add_pdn_connect -grid sector -layers {TopMetal1 TopMetal2}

# Snapshot SRAMs as in the sector: Metal5 across their Metal4 supply columns
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -voltage_domains CORE \
  -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 25.2 -offset 6.3
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
