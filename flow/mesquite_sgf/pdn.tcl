add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails rise to m7 by via stacks alone: m4 and m6 carry the spine buses and get no straps.
# m8 and m9 form the bump mesh. The bumps of each net stand on a 50 um grid with vss 25 um from
# vdd (ir_sources.tcl); the straps run at a ninth of that, so every bump lands on a strap of its
# net and three of them lie under each 16 um pad. Signals stop at m7, so the mesh costs no
# tracks. One strap of each net every 50 um would leave the banks' func power (eight times
# 50 mW) far over the drop limit at their pins.
# 1.6 um keeps single cuts (two from 1.805 um) and 1.178 um of spacing (1.0 from 1.0 um wide).
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1778 -pitch 5.5556 -offset 12.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1778 -pitch 5.5556 -offset 12.5
add_pdn_connect -grid core -layers {M1 M2}
# the stacks' v6 arrays at the default pitch stand 34 nm apart and the deck wants 45
# (V6.S.1-2-3 at sign-off), as at the banks' m6 to m7 connection
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# v8 arrays at the default pitch break the deck's wire rules
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# banks: their m6 straps under m7 straps of their own, five times as dense as the core's, so
# that each bank is fed every 2.16 um along its m6 pins (the bank's own drop at placement: 1.73%
# with the core's 10.8 um, 0.37% at 2.16 um); v6 at the default pitch stands 34 nm apart, the
# deck wants 45
define_pdn_grid -name banks -macro -cells sgf_bank -halo [lrepeat 4 $bank_halo]
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 2.7
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8}

pdngen
