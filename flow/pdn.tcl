source [file join [file dirname [info script]] common.tcl]

read_libraries 0
read_db $build_dir/2_floorplan.odb
apply_dont_use
read_constraints

# TAPS
# Each row gets a tap every 50 um, shifted by 25 um in alternate rows, so no cell is more than
# 25 um from a tap in its own row. Rows stop at each macro's halo and end on a tap.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo
global_connect

# GRID
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails and M5/M6 straps
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Mesh to the block pins on M9. At a pitch of 10.8 um every 16 um bump pad covers an M9 strap of its
# rail, while at 21.6 um a whole column of VDD pads missed the straps and the drop reached 7.2%.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default via arrays above M6 break the cut spacing rules of the kit's deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs take the supply on M4, where the core's M5 straps cross them and drop vias onto the pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -orient {R0 MY} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
# The pitch keeps every strap pair inside the pin span of all three masters, mirrored or not
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 3.6 -offset 0.4
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

check_stage fixed
save_stage 3_pdn
