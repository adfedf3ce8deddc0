add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and straps; m6 straps are the pins the top joins from m7
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# arrays: m4 supply pins under m5 straps of their own, four times as dense as the core's. The
# arrays draw most of the bank's func power through their m4 pins, and the core's straps alone
# (two of each net across an array) gave 2.26% of drop at placement with feeds at the top's m7
# pitch of 10.8 um and 0.89% with feeds every 2.16 um; these straps gave 1.73% and 0.37%, and
# 0.44% with feeds every 4.32 um (run record "Rebuild on a new machine").
define_pdn_grid -name arrays -macro -cells fakeregfile_64x64 -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid arrays -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.54
add_pdn_connect -grid arrays -layers {M4 M5}
add_pdn_connect -grid arrays -layers {M5 M6}

pdngen
