source flow/load.tcl
source flow/report.tcl
load_design $flow_dir/03_tap.odb
constrain

# CORE GRID
# met1 rails under the rows, met4 straps up and down, met5 straps across. The met5
# straps are the block's supply pins and reach both edges, where the chip feeds them.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_top_layer
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_pitch -offset [expr {$met4_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $met5_pitch -offset [expr {$met5_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRID
# The SRAMs' rings have their met4 sides upright, so the met5 straps cross them and
# join them there. Unrotated orientations only.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -orient {R0 R180 MX MY} -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
global_connect

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}

stage_report 04_pdn
save_stage 04_pdn
