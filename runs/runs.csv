run,commit,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,utilization_pct,notes
place-first-rtl,cc3f159,6_place,0.0415,0.0,0.015,,,,54.12,first RTL with 8-entry FIFOs; ideal clocks; 40802 cells after repair
first-signoff,b6253b1,gds,0.0978,0,0.0080,0,54,7575.5,58.34,sign-off FAIL: port buffers and M4.S.2 at SRAM pins; gate runs stop on ECC_FIRST and scan_out; no power or IR figure; mutants 80%
second-signoff,5ac386d,gds,0.0499,0,0.0068,0,32,8907.9,59.13,16-entry intake FIFOs and port buffers; sign-off FAIL: IR drop 3.00% VDD and 2.83% VSS against 2%; M4.S.2 at SRAM pins open
third-signoff,2aad8af,gds,0.0780,0,0.0055,0,22,8926.7,59.20,M8 and M9 straps 2 um every 10.08 um; IR 1.81% VDD and 1.70% VSS; only M4.S.2 at SRAM pins left open
hold-scan-reorder,898289c,gds,0.0498,0,0.0070,0,,8309.1,56.63,scan chains ordered by clock leaf after the tree and SRAMs clocked a buffer ahead; hold buffers 11117 to 3613; sign-off slack and power only (runs/hold_buffers.rst)
hold-sram-two-levels,trial,9_route,0.0507,0,0.0090,0,,8468.3,56.75,trial: SRAMs two levels above their leaf; flow figures; hold buffers 3890; not kept
signoff-510c95c,510c95c,gds,0.0413,0,0.0074,0,30,8695.3,,make signoff frozen level: FAIL on crossings (rst_n through a consensus term of the reset bypass) clocks (port skew 94 ps on the bwd_rsp_valid register) and drc (M4.S.2 and M4.W.5 at SRAM abstracts); led to e8a2502
release-frozen,a2e47af,gds,0.0373,0,0.0093,0,18,8710.7,58.31,release 1.0 frozen level on the installed kit: only drc M4.S.2 at SRAM abstracts open (tool row); hold buffers 2809; IR 1.84%; power 52.39 mW (runs/release_signoff.rst)
release-eco,a2e47af,eco,0.0125,0,0.0091,0,18,8711.4,58.31,release 1.0 ECO on the updated kit: 234 swapped 45 resized 361 nets rerouted; no banned cell; SIGNOFF OPEN on drc M4.S.2 alone; IR 1.84%; power 52.41 mW (runs/eco.rst)
depth12-trial,0bc8e17,9_route,0.0449,0,0.0086,0,28,8401.7,56.47,trial: RTL of 525ce75 with INTAKE_FIFO_DEPTH=12 given to synthesis; flow figures; start 53.04% against 54.85%; a sign-off run without mutants and coverage stopped after 20 passed checks and drc open on M4.S.2 (28 markers); equivalence of 6_place ended with no proof on the FIFO read past its 12 entries (SV-276); led to 5ccd645
closure-frozen,ecbb4d6,gds,0.0441,0,0.0016,0,26,8277.6,56.50,closure frozen level on the installed kit: SIGNOFF OPEN on drc M4.S.2 alone (tool row); start 52.97%; hold buffers 3347; mutants 29 of 30; IR 1.84%; power 52.49 mW; SPEF view read-back failed on its own script and passed after f5e5cd7 (runs/closure_signoff.rst)
closure-eco,ecbb4d6,eco,0.0172,0,0.0102,0,26,8288.7,56.55,closure ECO on the updated kit: 195 swapped 78 resized 131 added 501 nets rerouted; no banned cell; SIGNOFF OPEN on drc M4.S.2 alone; IR 1.84%; power 52.52 mW (runs/eco.rst)
closure-repeat,3da3e76,gds,0.0441,0,0.0016,0,26,8277.6,56.50,make signoff without --record from a clean checkout: exit 0; both levels SIGNOFF OPEN on drc M4.S.2 alone; record checks passed with all 21 figures of each level equal to runs/signoff.csv (runs/closure_signoff.rst)
lists-first-flow,f0f510b,gds,0.0364,0,0.0093,0,,8380.5,56.38,per-SRAM event lists with 8-entry FIFOs; flow setup 20.2 ps at SS on the merge register to the write word register; sign-off timing alone (--only timing) +36.4 ps SS on a state bank consume write and +9.3 ps hold FF; led to bbdbcb4
lists-write-word,bbdbcb4,gds,0.0252,0,0.0094,0,,,56.4,flow figures after the write word fix: worst path back on the consume write (25.2 ps); start 53.36%
lists-eco-trial,bbdbcb4,eco,0.0116,0,0.0084,0,,8418.1,56.54,ECO on the database above: 99 swapped 28 resized 160 nets rerouted; sign-off timing alone +11.6 ps SS on a mid SRAM consume write and +8.4 ps hold FF
release-1.1-frozen,4eb987d,gds,0.0394,0,0.0093,0,20,8286.4,56.54,release 1.1 frozen level from a clean checkout (make signoff --record exit 0): SIGNOFF OPEN on drc M4.S.2 alone (tool row); --release FAIL on drc alone; start 53.35%; hold buffers 3059; mutants 29 of 30; rtl check proves all registers; IR 1.81%; power 53.04 mW (runs/release_1_1.rst)
release-1.1-eco,4eb987d,eco,0.0116,0,0.0084,0,20,8286.4,56.54,release 1.1 ECO on the updated kit: 98 swapped to LVT 1 to SLVT 28 resized 0 added 160 nets rerouted; no banned cell; SIGNOFF OPEN on drc M4.S.2 alone; --release FAIL on drc alone; IR 1.81%; power 53.09 mW (runs/eco.rst)
metal-trial-nearest,b6c4583+,metal,-1.3882,-8.1054,0.0296,0,,,,first metal ECO trial on a build with spares: each patch cell on the spare nearest the mean of its links; the patch drifted to clusters between the event queue and the indirect access
metal-trial-sites,b6c4583+,metal,-0.1616,-1.0185,0.0252,0,,,,head reads rebuilt from registers and cells placed by fan-in sites; the one-stage LIST_PEAK update still took 25 levels of x1 gates
metal-trial-two-stage,b6c4583+,metal,-0.0060,-0.0080,0.0021,0,,,,two-stage LIST_PEAK update; splice beside the indirect read data D pins short by 6 ps with a 60 ps reserve; hold at patch flops +2.1 ps; led to the 90 ps reserve and spare hold buffers
release-1.2-frozen,a3351e0,gds,0.0327,0,0.0082,0,18,8379.2,56.93,release 1.2 frozen level with 1052 spare cells from a clean checkout (make signoff --record exit 0 in 118 min): SIGNOFF OPEN on drc M4.S.2 alone (tool row); --release FAIL on drc alone; start 53.36%; placed 55.25%; IR 1.81%; power 53.18 mW (runs/release_1_2.rst)
release-1.2-eco,a3351e0,eco,0.0207,0,0.0081,0,18,8379.5,56.93,release 1.2 kit-update ECO: 129 swapped 31 resized 12 moved 0 added 370 nets in the change list; no spare touched; SIGNOFF OPEN on drc alone; --release FAIL on drc alone
release-1.2-metal,a3351e0,metal,0.0209,0,0.0081,0,18,8379.5,56.93,metal revision 1 on spares: 291 spares used 643 tie-offs removed 514 nets rerouted; base layers unchanged; patch paths +46.5 ps setup SS; SIGNOFF OPEN on drc alone (runs/metal_change_list.txt)
wide-trial-1,2128007+,route,0.0549,0,0.0097,,,,57.47,odu_cae_wide floorplan trial with the tall block's spare clusters (1052) before the generic reserve; flow setup SS -122.9 ps at placement +40.5 after CTS +27.6 at global route +42.1 routed; 54151 cells; SLVT 4.5%; placed 55.04%; sign-off slack and electrical only (setup SS +54.9 ps; hold SS +29.8 FF +9.7 ps)
wide-trial-2,fa2c8a2,gds,0.0422,0,0.0098,0,142,8527.3,57.02,odu_cae_wide with the generic reserve of 1037 cells in 28 clusters; flow setup SS -132.7 ps at placement +45.2 after CTS +16.6 at global route +28.9 routed; whole sign-off OPEN on drc M4.S.2 (tool row) and record (no --record rows yet); IR 1.89% VSS; power 53.62 mW; SLVT 6.9% (runs/wide_derivative.rst)
release-1.3-frozen,cbca37f,gds,0.0327,0,0.0082,0,18,8379.2,56.93,release 1.3 frozen level from a clean checkout (make -j2 signoff --record): same placed DEF and recorded figures as release 1.2; SIGNOFF OPEN on drc alone; --release FAIL on drc alone (runs/release_1_3.rst)
release-1.3-eco,cbca37f,eco,0.0207,0,0.0081,0,18,8379.5,56.93,release 1.3 kit-update ECO: recorded figures as release 1.2; SIGNOFF OPEN on drc alone; --release FAIL on drc alone
release-1.3-metal,cbca37f,metal,0.0209,0,0.0081,0,18,8379.5,56.93,release 1.3 metal revision 1: recorded figures as release 1.2; SIGNOFF OPEN on drc alone; --release FAIL on drc alone
release-1.3-wide,cbca37f,gds,0.0422,0,0.0098,0,142,8527.3,57.02,release 1.3 odu_cae_wide: sign-off killed for memory beside the ECO level's inside make -j2 signoff and rerun alone by make signoff-wide --record (exit 0 in 17 min); same DEF and figures as wide-trial-2; SIGNOFF OPEN on drc alone; --release FAIL on drc alone
release-1.3-confirm,fca9634,all,0.0327,0,0.0082,0,18,8379.2,56.93,second clean-checkout make -j2 signoff (no --record) with sign-offs under the lock and the final bench: exit 0 in 62 min; frozen eco metal and wide DEFs byte for byte those of cbca37f; all four SIGNOFF OPEN on drc alone with the record check passing; wide setup SS +42.2 ps hold FF +9.8 ps
wide-power-trial-1,f2f740b+,gds,0.0676,0,0.0098,,,,,odu_cae_wide power patch trial 1: SRAM clock gates (ICGx1 at the leaf; event queue write clock missed) and inferred register gates of 4 bits and more in the old outline; sign-off power 28.76 mW logic 9.34 mW (runs/power_recovery.rst)
wide-power-trial-2,1699273+,gds,0.0608,0,0.0098,,,,,odu_cae_wide power trial 2: SRAM gates ICGx4 hung one buffer above the leaf and write clock gated; 28.68 mW logic 9.26 mW; 48853 cells
wide-power-trial-3,ad1b766+,gds,0.0390,0,0.0091,,,,,odu_cae_wide power trial 3: RTL gates on the nine adding and sweep counters and outline re-sized to 220.86 x 110.43 um (start 53.12%); 28.15 mW logic 8.73 mW; IR 0.89%
wide-power-trial-4,016a7d4,gds,0.044,0,0.009,,126,,57.27,odu_cae_wide power trial 4: counters in registers of their own; whole sign-off FAIL on goals logic_power_mw 9.108 against 9.0 with drc M4.S.2 open (tool row); 28.53 mW; IR 0.75%; tree 3.15 mW against 2.88 in trial 3
wide-power-trial-5,2d82bfc,gds,0.0554,0,0.0090,,,8175.9,54.87,odu_cae_wide power trial 5: write data gates of the bank ports; 27.70 mW logic 8.28 mW; make signoff-wide (no --record) FAIL on record alone (no logic_power_mw row yet) with drc M4.S.2 open (tool row); goals pass; IR 0.91%; start 52.83%; hold buffers 3334 (runs/power_recovery.rst)
release-1.4-frozen,4379458,gds,0.0327,0,0.0082,0,18,8379.2,56.93,release 1.4 frozen level from a clean checkout (make -j2 signoff --record; exit 0 in 55 min): DEFs byte for byte those of a rebuild of cbca37f and recorded rows unchanged; 53.18 mW; SIGNOFF OPEN on drc alone; --release FAIL on drc alone (runs/release_1_4.rst)
release-1.4-eco,4379458,eco,0.0207,0,0.0081,0,18,8379.5,56.93,release 1.4 kit-update ECO: DEF byte for byte as release 1.3; recorded rows unchanged; SIGNOFF OPEN on drc alone; --release FAIL on drc alone
release-1.4-metal,4379458,metal,0.0209,0,0.0081,0,18,8379.5,56.93,release 1.4 metal revision 1: DEF byte for byte as release 1.3; recorded rows unchanged; SIGNOFF OPEN on drc alone; --release FAIL on drc alone
release-1.4-wide,4379458,gds,0.0554,0,0.0090,0,128,8175.9,56.94,release 1.4 odu_cae_wide with the power patch: 27.70 mW logic 8.28 mW (goals 38.0 and 9.0 pass); same figures and picture as wide-power-trial-5; IR 0.91%; mutants 28 of 30 (counter 8 gate survivor caught by counter-gate-bench); SIGNOFF OPEN on drc alone; --release FAIL on drc alone
wide-metal-trial-1,9dfc9ef,metal,-0.1260,-0.4698,0.0091,,,,,odu_cae_wide_metal ECO trial 1 (working tree on 9dfc9ef): force AIS ORed into the lanes' TSF inputs of the action cells and lane position registers as HO selects; 89 spares; flow timing after the stage; lane 0 credits path through the TSF splice -126 ps at SS
wide-metal-trial-2,9dfc9ef,metal,-0.0368,-0.0576,0.0091,,,,,odu_cae_wide_metal ECO trial 2 (working tree on 9dfc9ef): force AIS on the action cells' early force LCK inputs; 91 spares; the added load on lane 1's position[0] register (9 loads; 274 ps slew) cost 37 ps at the indirect access result gate
wide-metal-trial-3,623582a,metal,0.0323,0,0.0091,,,,,odu_cae_wide_metal ECO trial 3: the base's own HO fetch selects in place of the position registers; 91 spares; sign-off FAIL on electrical (3 pins at 0.3235 ns against 0.32 on lane 0's flop output: no spare buffer within 20 um) and design (13 bench runs) and record; equiv; frozen; slack; lvs pass; mutants 27 of 30 on the interim bench
wide-metal-trial-4,623582a,metal,-0.0338,-0.0338,0.0091,,,,,odu_cae_wide_metal ECO trial 4 (working tree on 623582a): every long patch net may take a spare buffer up to 40 um off; the late HO selects took buffers off their way and the lane 0 flop's D path lost 66 ps
wide-metal-trial-5,c115638,metal,0.0289,0,0.0091,,,,,odu_cae_wide_metal ECO trial 5 (the build's): only a patch flop's output may take a buffer up to 40 um off; 92 spares (25 buffers on long nets); sign-off --only electrical,slack,frozen PASS with setup +49.2 ps SS and hold +9.0 ps
release-1.5-frozen,4d35a0f,gds,0.0327,0,0.0082,0,18,8379.2,56.93,release 1.5 frozen level from a clean checkout (make -j2 signoff --record; exit 0 in 76 min): DEFs byte for byte those of release 1.4 and recorded rows unchanged; SIGNOFF OPEN on drc alone; --release FAIL on drc alone (runs/release_1_5.rst)
release-1.5-eco,4d35a0f,eco,0.0207,0,0.0081,0,18,8379.5,56.93,release 1.5 kit-update ECO: DEF byte for byte as release 1.4; recorded rows unchanged; SIGNOFF OPEN on drc alone; --release FAIL on drc alone
release-1.5-metal,4d35a0f,metal,0.0209,0,0.0081,0,18,8379.5,56.93,release 1.5 metal revision 1: stage rerun with the shared scripts; patch netlist and DEF byte for byte as release 1.4; recorded rows unchanged; SIGNOFF OPEN on drc alone; --release FAIL on drc alone
release-1.5-wide,4d35a0f,gds,0.0554,0,0.0090,0,128,8175.9,56.94,release 1.5 odu_cae_wide: DEFs byte for byte as release 1.4; recorded rows unchanged; SIGNOFF OPEN on drc alone; --release FAIL on drc alone
release-1.5-wide-metal,4d35a0f,metal,0.0492,0,0.0090,0,128,8175.9,56.94,release 1.5 odu_cae_wide_metal (metal revision 2; force AIS): 92 spares; frozen base layers pass; ECO netlist EQUIVALENT to the patched RTL; 27.75 mW logic 8.33 mW (estimates; goals pass); IR 0.91%; mutants 28 of 30; coverage 99.8/99.6; SIGNOFF OPEN on drc alone; --release FAIL on drc alone (runs/wide_metal_eco.rst)
metal-rebuild-trial-1,c7f35ab,metal,-0.0735,,0.0095,,,,,metal revision 1 on the new ECO database with the tree search through buffers alone: four reset loads on the AO22x1 bypass gate at 0.44 ns slew; sign-off FAIL on slack (6 endpoints and bwd_rsp_valid) and electrical; flow timing -95.9 ps at SS
metal-rebuild-trial-2,1204fcc,metal,0.0018,0,0.0101,,,,,metal revision 1 with the tree through inverters as well (flow timing at SS on a path of the base); 288 spares; no slew over the limit
wide-metal-layout-1,c8d234b,9_route,0.0310,0,0.0101,,,8392.3,57.28,odu_cae_wide_metal laid out anew from its RTL in the wide outline (flow timing); its metal ECO stopped on the first of 36 bindings missing from the new wide netlist
release-1.6-frozen,9fd0e40,gds,0.0319,0,0.0089,,,8335.0,,release 1.6 frozen level laid out anew with the mended RTL; SIGNOFF OPEN on drc alone (runs/release_1_6.rst)
release-1.6-eco,9fd0e40,eco,0.0189,0,0.0095,,,8335.8,,release 1.6 kit-update ECO on the new frozen database; SIGNOFF OPEN on drc alone
release-1.6-metal,9fd0e40,metal,0.0188,0,0.0095,,,8335.8,,release 1.6 metal revision 1 on the new ECO database; 288 spares; frozen base layers pass; SIGNOFF OPEN on drc alone
release-1.6-wide,9fd0e40,gds,0.0437,0,0.0087,,,8178.1,,release 1.6 odu_cae_wide laid out anew; 27.79 mW logic 8.37 mW (estimates); SIGNOFF OPEN on drc alone
release-1.6-wide-metal,9fd0e40,gds,0.0441,0,0.0096,,,8256.4,,release 1.6 odu_cae_wide_metal laid out anew from its RTL; frozen pins and outline pass; 27.86 mW logic 8.43 mW (estimates); SIGNOFF OPEN on drc alone
release-1.7-frozen,66b2380,gds,0.0442,0,0.0086,,,8317.4,,release 1.7 frozen level laid out anew with the long-list precedence mend; SIGNOFF OPEN on drc alone (runs/release_1_7.rst)
release-1.7-eco,66b2380,eco,0.0301,0,0.0091,,,8318.3,,release 1.7 kit-update ECO on the new frozen database; 247 swapped 50 resized 18 moved; SIGNOFF OPEN on drc alone
release-1.7-metal,66b2380,metal,0.0302,0,0.0091,,,8318.3,,release 1.7 metal revision 1 on the new ECO database; 285 spares; frozen base layers pass; SIGNOFF OPEN on drc alone
release-1.7-wide,66b2380,gds,0.0316,0,0.0095,,,8254.5,,release 1.7 odu_cae_wide laid out anew; 27.92 mW logic 8.50 mW (estimates); SIGNOFF OPEN on drc alone
release-1.7-wide-metal,66b2380,gds,0.0566,0,0.0099,,,8365.3,,release 1.7 odu_cae_wide_metal laid out anew from its RTL; 27.93 mW logic 8.51 mW (estimates); SIGNOFF OPEN on drc alone
release-1.8-metal-centroid,151105a,metal,-0.1474,-0.376,0.0073,,0,,,release 1.8 first metal revision 1 on the new ECO database with the event queue's spare cluster at the centroid of all its flops (22.0 147.2 um); flow timing; patch path through 17 spares of four clusters; spare nets up to 288 ps over the slew limit; decided the cluster's anchor at the list word counters (runs/release_1_8.rst)
release-1.8-frozen,c554718,gds,0.0430,0,0.0088,,,8427.4,,release 1.8 frozen level laid out anew with the two-turn event choice; SIGNOFF OPEN on drc alone (runs/release_1_8.rst)
release-1.8-eco,c554718,eco,0.0187,0,0.0089,,,8428.3,,release 1.8 kit-update ECO on the new frozen database; 385 swapped 43 resized 18 moved; SIGNOFF OPEN on drc alone
release-1.8-metal,c554718,metal,0.0183,0,0.0089,,,8428.3,,release 1.8 metal revision 1 on the new ECO database; 288 spares; patch paths +45.7 ps in the flow; frozen base layers pass; SIGNOFF OPEN on drc alone
release-1.8-wide,c554718,gds,0.0304,0,0.0083,,,8280.5,,release 1.8 odu_cae_wide laid out anew; 27.86 mW logic 8.44 mW (estimates); SIGNOFF OPEN on drc alone
release-1.8-wide-metal,c554718,gds,0.0474,0,0.0094,,,8233.2,,release 1.8 odu_cae_wide_metal laid out anew from its RTL; 27.89 mW logic 8.47 mW (estimates); SIGNOFF OPEN on drc alone
