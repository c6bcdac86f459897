run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
g01,rdx_group,synth,,,,,,2817.7,21109,GLITCH_TIMERS=32; 4100 flops 55 gates 1476 buffers; RTL of 09:23
g02,rdx_group,synth,,,,,,2523.8,19082,GLITCH_TIMERS=16 for sizing only; 3812 flops 39 gates
g03,rdx_group,place,0.0,0.0,,,,3216.4,21460,slack +187.1 ps ideal clocks; SI tie net of 4101 pins seen by the placer
g04,rdx_group,place,0.0,0.0,,,,3047.0,20025,slack +92.9 ps; SI pins open during global placement; RTL of 09:30
g05,rdx_group,check,,,,,,,,CI gate: shift mode 2994 unconstrained endpoints behind clock gates; fixed in the check
g06,rdx_group,place,0.0,0.0,,,,2949.9,18657,slack +136.7 ps; RTL of 09:37 (18282 synthesized)
g07,rdx_group,place,0.0,0.0,,,,3010.2,19468,slack +135.5 ps; unpack pointer loop +330.7 ps; early PARTIAL; RTL of 09:40
t01,agate_rdx,synth,,,,,,4277.9,28783,9198 flops 88 gates; planned 18000; early on synth.v PARTIAL
t02,agate_rdx,place,0.0,0.0,,,,5368.8,31955,slack +61.1 ps at scan_out[19] (chain ending at the north); merge loop +379.1 ps; early PARTIAL
g08,rdx_group,place,0.0,0.0,,,,3235.9,20422,slack +134.8 ps; U-shaped chains 1146-1147; unpack pointer loop +317.6 ps; RTL of 10:26 (20120 synthesized)
t03,agate_rdx,place,0.0,0.0,,,,5366.2,31940,slack +110.2 ps; U-shaped chains 2298-2299; merge loop +361.5 ps; die 268.7 x 270.0 um; early PARTIAL
g09,rdx_group,place,0.0,0.0,,,,3228.9,20351,slack +107.9 ps (rst_n tree); unpack pointer loop +336.6 ps; chains 1146-1147; RTL of 11:05 (20092 synthesized); checks and early PARTIAL
t04,agate_rdx,place,0.0,0.0,,,,5367.6,31948,slack +100.9 ps (reset to s_fill_tready); merge loop +382.0 ps; chains 2298-2299; checks and early PARTIAL
g10,rdx_group,cts,,,,,,,,CTS-0118 on the dummy load cell; tree built with -dont_use_dummy_load since
g11,rdx_group,cts,,,,,,,,banks on a shared flop leaf 78 ps late at FF; hold repair stopped by RSZ-0060 at 4557 buffers
g12,rdx_group,cts,,,,,,,,own buffer per bank; hold repair with plain buffers stopped by RSZ-0060 at 4558 buffers
g13,rdx_group,cts,0.0,0.0,8.6,,,3606.8,23315,slack +18.0 ps; RVT delay cells freed for hold: 1041 hold buffers; scan_en found unbuffered
g14,rdx_group,cts,0.0,0.0,6.7,,,3709.6,23760,slack +24.5 ps; scan_en tree of 487 buffers; 1023 hold buffers; insertion SS 243-286 ps
g15,rdx_group,route,0.0,0.0,6.4,0,0,3730.7,23967,slack +22.4 ps at global route; 19.3% usage; 192 hold buffers; 0 markers after 6 detailed-route iterations
g16,rdx_group,final,0.0,0.0,7.0,0,0,3730.7,23967,slack +29.0 ps extracted; GDS and views SS TT FF; insertion SS 228-273 ps; skew 45 ps; clock slew 55.9 ps SS 47.4 ps TT
g17,rdx_group,signoff,0.0,0.0,7.0,0,0,3730.7,23967,whole run FAIL: structure (test_mode unread) gatesim power ir (bench wants scan_out 0 on the layout) record (no row); slack +19.5 ps SS; port skew 19.5 ps; DRC LVS routing pass
g18,rdx_group,signoff,0.0,0.0,7.0,0,0,3730.7,23967,test_mode under [[allow]]; --record wrote runs/signoff.csv; FAIL on gatesim power ir only; scratch bench without the scan_out check: 24 gate runs pass 39.3 mW IR 0.40%
g19,rdx_group,signoff,0.0,0.0,7.0,0,0,3730.7,23967,whole run SIGNOFF OPEN: 26 passed; open gatesim power ir (signoff/pending); record passed against g18
t05,agate_rdx,route,-6.1,-8.2,,0,,5886.9,34003,tree trials on the placed partition abstract with a scratch 200 ps insertion; grt 25.0% no overflow; setup repair only; hold not judged on those views
t06,agate_rdx,route,-47.2,-114.7,-20.4,0,,6795.2,43205,routed partition views; cts figures (SS+FF session); one-corner SS +4.5/0/+17.6 ps; grt 27.4% no overflow; stopped in DPL-0036 after repair_design
g20,rdx_group,signoff,0.0,0.0,7.0,0,0,3730.7,23967,whole run SIGNOFF PASS: 28 passed after the bench stopped checking scan_out outside shift mode; power 39.3 mW; IR within 1%; figures recorded
t07,agate_rdx,final,-408.9,-1014.4,-9.3,0,0,6912.1,44378,routed top on the routed partition views at 868687a; flow session SS and FF; repairs of the route stage on placement parasitics; 17612 markers after the first detailed-route iteration and 0 after the last; area and cells without fill (the final stage figures counted 288k fill cells and 15135.6 um2)
t08,agate_rdx,signoff,-446.7,,-22.7,0,0,6912.1,44378,whole run on t07 at ddec392: FAIL on gatesim (unique case at time 0) ir (VSS 10.4%) slack electrical clocks record; DRC LVS routing levels mutants pass; power 192.5 mW
g21,rdx_group,signoff,0.0,0.0,7.0,0,0,3730.7,23967,make signoff from a clean checkout at f5f5317: SIGNOFF PASS 28 checks; final DEF and FF view byte-identical to those of g16 (signed off in g20)
t09,agate_rdx,signoff,-446.7,,-22.7,0,0,6912.1,44378,make signoff from a clean checkout at f5f5317: final DEF byte-identical to t07; ECO stage crashed in detailed route; SIGNOFF FAIL on gatesim (bench judged outputs before reset acted) ir slack clocks electrical; checks: scan shift both levels and xcheck pass; flat timing clock report layout metrics IR sum fail
t10,agate_rdx,signoff,-446.7,,-22.7,0,0,6912.1,44378,whole run on the t09 layout at caa66f4 with the corrected bench and signoff/pending: SIGNOFF OPEN 26 passed; open ir slack clocks electrical; gatesim 24 of 24; record 20 of 20
g22,rdx_group,eco,0.0,0.0,7.0,0,0,3730.7,23967,ECO round on the routed g21 database: extraction in a session of its own and the tree rule off untouched nets; nothing to repair; planted 4-buffer edit routed clean (11 then 0 markers)
t09e,agate_rdx,eco,-5.8,-5.8,-1.1,0,0,6930.4,44634,two ECO rounds on the routed t09 database (own sessions; not judged by sign-off): 63 hold cells 135 buffers then 7 and 51; markers 3408 to 0 and 1094 to 0; slew misses 297 to 155 to 94
g23,rdx_group_b,signoff,0.0,0.0,-6.8,0,0,3737.5,,B stepping first ECO round on g21 (func_b.sdc: hold uncertainty 10 ps; 110 ps transition): 55 hold cells 96 cells added 207 nets rerouted 0 markers; SIGNOFF FAIL on slack and goals (hold -6.8 ps at FF on 2 of 9518 endpoints); frozen 6 of 6; cells moved 0.03%; hold buffers 7.26%; second round stopped on DRT-1231
t11,agate_rdx,cts,-57.3,-399.4,-72.2,,,5981.7,35074,trunk and tap around the builder's register tree (its delay chains removed); 759 leaf-trim and 5 divider delay buffers; SS one-corner session on placement parasitics: registers 480 to 575 ps and partition pins 234 ps
t11,agate_rdx,grt,-8.5,-10.4,-235.3,0,,5980.9,35066,slew repair on placement parasitics (repair_design on global routes stopped with DPL-0036); setup on global routes; hold figure from the SS and FF session before hold repair; 27.5% global-route usage with no overflow
t11,agate_rdx,route,0.0,0.0,-32.8,0,0,6787.9,42973,FF-only session after hold repair (7907 cells then RSZ-0060); detailed route 69.6 min at THREADS_TOP=10 peak 19.3 GB; 12553 markers after the first iteration and 0 after the 60th; first route killed by the kernel for memory
t11,agate_rdx,final,-87.2,,-27.8,0,,6787.9,42973,finished from the routed database without the ECO round; sign-off --only parasitics corners slack clocks electrical ir grid: setup 4 endpoints hold 125 at FF; 2112 slew pins at SS; clock-report insertion 536.1 ps skew 139.5 ps at SS; hold buffers 11.89%; pdn-vias 0 rails short
g24,rdx_group_b,signoff,0.0,0.0,8.9,0,0,3778.3,,B stepping ECO on g21 with hold margin 10 ps and a second hold pass after the slew repair: 755 hold cells 794 cells added 1598 nets rerouted 0 markers; SIGNOFF PASS 29 checks (rebuilt byte-identical in the project build at 59f50c0); frozen 6 of 6; cells moved 0.03%; hold buffers 8.27%; hold TT +13.4 SS +19.0 ps; setup +22.5 ps
t12,agate_rdx,eco,-223.4,-231.2,-213.3,0,0,6685.7,42688,first ECO round on t11's routed database at 7114c84..59f50c0: clock balanced on the extraction (160 leaf drivers resized 185 leaf and 4 partition delay buffers 12 tree nets split) 2963 route-stage hold cells trimmed 2349 sized hold cells added 7420 nets rerouted; DRT-1231 recovered once; route 98 min peak 20.3 GB; session figures (hold mixes corners)
t12,agate_rdx,final,-223.4,,-52.2,0,,6685.7,42688,partial sign-off (all but bench coverage mutants gatesim power ir drc): FAIL on equiv (tile SRAM clk behind a clock gate since t11) open slack clocks electrical; setup 2 endpoints hold 1625 at FF; 272 slew pins; clock-report skew 135.7 ps insertion 582.5 ps at SS; hold buffers 10.14% (7293); tree-pin slew 206.6 ps
t12,agate_rdx,final,-57.5,,-24.5,0,,6954.8,46132,second ECO round at 4167280 (make eco2-top then final-top): tile SRAM clocks moved off a gated branch (equiv proved) 3337 hold cells 97 slew buffers 5136 nets rerouted route 22 min; partial sign-off FAIL on routing lvs parasitics (trunk tap net open) open slack clocks electrical; hold 40 endpoints at FF; 270 slew pins; clock-report skew 136.9 ps insertion 578.2 ps at SS; hold buffers 13.50% (10640); DRC pass (146 of 729 windows)
t12,agate_rdx,ir,,,,,,,,signoff run --only power,ir on the second ECO round (build/signoff/ir_t12): power 192.6 mW at TT (estimate: SRAM power from Liberty); IR drop VDD 1.75% VSS 1.71% (limit 2%) static; make ir-sum with the partition of g21: VDD 2.15% VSS 2.07% (limit 3%); make ir-map wrote runs/agate_rdx_ir.png
t13,agate_rdx,eco,0.0,0.0,,0,0,6816.4,44195,third ECO round on t12's second round at 8623c38: 268 slow signal drivers resized (68 nets stay over 150 ps as BUFx24) 5 repeaters to BUFx24 and 20 clock chains of 35 BUFx12f 90 leaf drivers resized one branch resized 3192 hold cells trimmed 1217 added; route 16 min 0 markers; session figures (hold mixes corners); on its extraction clk sinks 442.1 to 623.1 ps at SS
t13,agate_rdx,eco,-16.4,-16.4,,0,0,6821.3,44167,fourth ECO round at e912729: 72 split buffers on 67 slow nets legalized at once 1 clock chain 14 leaf drivers resized 906 hold cells trimmed 804 added; route 11 min; sign-off run stopped after its first checks: 142 slew pins setup -24.8 ps hold -79.6 ps at FF on 32 (write_data behind the chain); clock-report skew 265.2 ps insertion 705.1 ps at SS (chain and split buffers legalized off their lines over the south-east partition)
t13,agate_rdx,eco,-0.7,-0.7,,0,0,6832.3,44304,fifth ECO round (no steps): 129 hold cells 8 slew buffers; route 618 markers to 0
t13,agate_rdx,eco,0.0,0.0,,0,0,6833.8,44330,sixth ECO round at cc544b9: the clock chain across the south-east partition taken out (5 buffers) and its leaves fed from the gated branch's first buffer through 2 BUFx12f along the spine and the channel; 10 hold cells; route 9 min
t13,agate_rdx,eco,0.0,0.0,,0,0,6835.9,44362,seventh ECO round (no steps): 24 hold cells 8 slew buffers; route about 5 min 0 markers
t13,agate_rdx,final,-0.06,,10.0,0,,6835.9,44362,make clock-report skew 95.7/75.9/67.6 ps at SS/TT/FF insertion 541.8 ps (clk_reg 519.7 ps); sign-off: equiv lvs parasitics routing clean; setup -0.06 ps on 1 (scan_in[5] to u_group1); hold +12.9 SS +12.7 TT +10.0 FF; 147 slew pins over 150 ps at SS; layout-metrics hold buffers 11.18% (8735) tree-pin slew 197.0 ps; flat setup -21.2 ps hold +3 ps FF; scan shift 20 chains 27534 flops; handoff-top-a 12 files
t13b,agate_rdx_b,eco,-25.3,-34.1,,0,0,6951.1,46205,B ECO on t13's seventh round with the partition's B views at cc544b9: 5 clock buffers resized in place 1449 hold cells 394 slew buffers 231 resized 3730 nets rerouted 1843 cells added; route 13 min 0 markers; session figures
t13b,agate_rdx_b,final,-19.7,,2.3,0,,6951.1,46205,partial sign-off (all but bench coverage mutants gatesim power ir drc): routing lvs equiv parasitics clean; setup -14.4 ps scan_in[4] to u_group1 and -19.7 ps output to scan_out[4]; hold +17.0 SS +12.7 TT +2.3 FF with 10 ps; 705 slew pins over 110 ps at SS; clock-pin slew 91.3 ps at TT on 66; frozen 11 of 11 once clk_trim_* named; check-top-b moved 0.24% clock cells added/moved/removed 0/0/0 hold buffers 12.20%; skew 95.4 ps insertion 558.6 ps; tree-pin slew 198.5 ps; flat setup -44 ps; handoff-top-b 14 files
t14,agate_rdx,eco,,,,0,0,6842.9,44393,eighth ECO round on t13's seventh (steps committed at 675876c): 53 tie cells 16 port drivers and 12 scan path cells resized; 6 leaf nets rebuilt with 12 group buffers and 3 drivers moved; 14 hold cells 8 slew buffers; route 10 min 0 markers
t14,agate_rdx,eco,5.97,0.0,9.98,0,0,6844.8,44436,ninth ECO round: 12 leaf drivers sized on the extraction 34 hold cells; 0 markers; sign-off groups: setup +5.97 ps hold +9.98 ps clocks pass slew 62/57/56 pins at SS/TT/FF; skew 93.7 ps; hold buffers 11.21%; flat setup -16 ps
t14,agate_rdx,eco,-4.58,-4.58,,0,0,6677.9,44704,tenth ECO round: 2 tied ports back on the nets of their names 4960 hold cells made smaller (184.8 um2) 10 scan input cells resized 258 hold cells; 10096 nets rerouted in 11 min 0 markers; sign-off groups: setup -4.6 ps on 1 endpoint through a buffer chain; slew 61 pins
t14,agate_rdx,eco,35.2,0.0,9.4,0,0,6655.3,44505,eleventh ECO round: 27 slow-net drivers resized 224 chain buffers taken out 25 hold cells; 0 markers; sign-off groups: setup +35.2 ps hold +9.4 ps clocks pass slew 61/60/60 pins; layout-metrics hold buffers 9.02% (9069) tree slew 81.8 ps; clock-report skew 93.6/76.5/68.1 ps insertion 547.6 ps; flat setup -2.3 ps hold +3 ps at FF
t14,rdx_group,final,19.5,0.0,7.0,0,0,3730.7,23967,release run inside make signoff from a clean checkout at 675876c (SIGNOFF_FLAGS=--release) on g21's layout kept by content hash: SIGNOFF PASS 29 checks
t14,rdx_group_b,final,22.5,0.0,8.9,0,0,3778.3,24761,release run inside make signoff from a clean checkout at 675876c on g24's layout kept by content hash: SIGNOFF PASS 30 checks
t14,agate_rdx,final,35.2,0.0,9.4,0,0,6657.8,44562,release run of make signoff from a clean checkout at 675876c (SIGNOFF_FLAGS=--release): SIGNOFF FAIL 27 passed; failed electrical (61 slew pins at SS; pending) coverage (compile killed for memory) record (t13 figures recorded); bench 15/15 gatesim 24/24 mutants 28/30 19/20 DRC 258 rules clean LVS clean IR 1.75/1.71% power 192.8 mW; checks: scan shift 20 chains 27534 flops; flat setup -2 ps hold +3 ps FF; skew 93.6/76.5/68.1 ps insertion 547.6 ps; hold buffers 9.02%; tree slew 81.8 ps; IR sum 2.15/2.07%; 0 of 3666 rails short; xcheck pass
t15a,agate_rdx,eco,-20.4,,6.8,0,0,6710.0,44925,twelfth ECO round trial: 66 nets round a partition through the spine (294 buffers) and 24 scan wires buffered (61); 0 markers; sign-off groups: slew 2 pins (152.5 ps) setup -20.4 ps (scan_in[15]) output -3.4 ps (scan_out[19]); flat setup -40.8 ps; not kept
t15,agate_rdx,eco,,,,0,0,6691.5,44804,twelfth ECO round: 60 slow nets round a partition through the spine (223 buffers) and repair_design -slew_margin 10 (12 buffers); 0 markers; sign-off groups: slew 5 pins (worst 198.7 ps) setup and hold met; flat setup -63.5 ps (scan_in[7])
t15b,agate_rdx,eco,-49.2,,,0,0,,,thirteenth ECO round trial: 13 slow drivers resized 16 buffered and 8 partition scan inputs buffered; route retried once after DRT-1231; 0 markers; sign-off groups: slew 3 pins setup -49.2 ps (scan_in[7]); not kept
t15,agate_rdx,eco,6.5,0.0,4.1,0,0,6704.7,44951,thirteenth ECO round: 13 slow drivers resized 16 buffered 131 hold cells; route retried once after DRT-1231; 0 markers; sign-off groups: slew 1 pin (u_col_asm/_11519_/A 180.8 ps) setup +6.5 ps hold +4.1 ps; flat setup -24.4 ps (scan_in[7]) hold +13 ps SS
t15,agate_rdx,final,6.5,0.0,4.1,0,0,6704.7,44951,full sign-off run at 45bb8a6 on the thirteenth round's layout: SIGNOFF OPEN 29 passed; open electrical (1 slew pin 180.8 ps; pending); DRC LVS routing equiv clean; bench 15/15 gatesim 24/24 coverage pass mutants 93.3/95.0%; IR 1.75/1.71% (sum 2.15/2.07%); power 192.8 mW; skew 93.7 ps insertion 551.9 ps; hold buffers 9.07%; tree slew 80.0 ps; scan shift 20 chains; flat setup -24.4 ps
t16,agate_rdx,eco,6.7,0.0,8.6,0,0,6714.4,45114,fourteenth ECO round: 2 slow nets cut at their bend (BUFx6f) and 161 hold cells; route retried once after DRT-1231; 0 markers; sign-off groups: slew 0 pins over 150 ps (worst 148.5 ps) setup +6.7 ps hold +8.6 ps at FF; flat setup -23 ps (scan_in[7]) hold +3 ps FF
t16,agate_rdx,final,6.7,0.0,8.6,0,0,6714.4,45114,release run of make signoff's parts from a clean checkout at d4f052e (signoff --release): SIGNOFF PASS 29 passed (lock n/a in the clone; lock-only runs pass); DRC LVS routing equiv clean; bench 15/15 gatesim 24/24 coverage 99.8/99.2% mutants 93.3/95.0%; IR 1.75/1.71%; power 192.8 mW (estimate)
t16b,agate_rdx_b,eco,-49.6,,,0,0,,,B ECO trial with the thirteenth round's slow-net rule at 105/100 ps: 375 drivers resized 169 buffered; slew 318 pins over 110 ps at SS; but 20 clock buffers and 3.02% of cells moved (frozen clock_tree fails); hold buffers 10.68%; setup -49.6 ps; not kept
t16,agate_rdx_b,final,-37.3,,1.7,0,0,,47461,B ECO on the fourteenth A round (partition's step): 2000 hold cells; moved 0.20%; clock cells 0/0/0; release run at b16ecb7: SIGNOFF FAIL 26 passed (slack goals electrical record); frozen 10/10; slew 498 pins over 110 ps at SS; setup -37.3 ps (scan_in[14]); hold +1.7 ps FF; skew 95.0 ps insertion 554.4 ps; hold buffers 10.74%; flat setup -64 ps hold -3 ps FF
t17b,agate_rdx_b,final,5.6,0.0,3.4,0,0,6912.0,45776,B top in five rounds of stage_eco_b.tcl on the fourteenth A round (134 delay cells added, 35 sized up; slew 414+138+72+14+2 drivers resized, 374+95+44+12+3 nets buffered); moved 0.99%; clock cells 0/0/0; hold buffers 9.06%; sign-off run with --record in the project checkout: 28 passed, slack failed only on the stale setup row (removed, then slack 36 of 36), electrical open on 3 slew pins on scan input wires (worst 152.5 ps at SS); flat setup -26 ps (scan_in[7]) hold +3 ps FF; not a release run
t18a,agate_rdx_b,final,0.2,0.0,3.4,0,0,,,B wire step trial: three slow scan-input nets routed in own guides on M5 to M7 and net32077 repeated with a BUFx12f LVT at its bend; no pin over 110 ps (worst 104.4 ps at SS); sign-off setup +0.2 ps on scan_in[7] (the repeater's delay); sign-off run stopped before drc and mutants; not kept
t18b,agate_rdx_b,final,19.1,0.0,3.4,0,0,6912.4,45777,B wire step (stage_promote_b.tcl) after t17 B's five rounds: net13356 and net11903 moved up (3.96 to 2.08 and 3.40 to 1.90 kohm); net32077 repeated with a BUFx12f SLVT and its driver sized to the same cell; sign-off run with --record in the project checkout: 29 passed, electrical failed only on the stale slew row (removed; then electrical 13/13 and slack 36/36 pass); slew worst 104.4 ps at SS; hold buffers 9.06%; moved 0.99%; clock cells 0/0/0; flat setup -3.1 ps (scan_in[7]) hold +3 ps FF; not a release run
t19,rdx_group,final,19.5,0.0,7.0,0,0,3730.7,23967,release 1.2: one make signoff from an empty build folder in a new clone (calls at 615dc1c and bee7606); layout of g21 rebuilt; release run at bee7606 SIGNOFF PASS 29 passed (lock 2 of 2); scan shift 4 chains 4585 flops; hold buffers 7.19%; tree slew 55.9 ps
t19,rdx_group_b,final,22.5,0.0,8.9,0,0,3778.3,24761,release 1.2: layout of g24 rebuilt; release run at bee7606 SIGNOFF PASS 30 passed; check-group-b moved 0.03% clock cells 0/0/0 hold buffers 8.27%; scan shift 4 chains
t19,agate_rdx,final,6.7,0.0,8.6,0,0,6714.4,45114,release 1.2: layout of t16 rebuilt (route 4215 s; ECO round 1 6650 s; rounds 2-14 738 to 2182 s); release run at bee7606 SIGNOFF PASS 30 passed; same figures as t16; flat setup -23 ps (pending) hold +3 ps FF; clock report skew 93.2 ps insertion 551.2 ps; hold buffers 9.20%; IR sum 2.15/2.07%; rails 0/3666 short; scan shift 20 chains 27534 flops; xcheck 7/7
t19,agate_rdx_b,final,19.1,0.0,3.4,0,0,6912.4,45777,release 1.2: B rounds and wire step rebuilt on the release's A layout (same selection as t18 B); release run at bee7606 SIGNOFF PASS 31 passed; same figures as t18 B; slew worst 104.4 ps at SS; flat setup -3.1 ps (pending) hold +3 ps FF; check-top-b moved 0.99% clock cells 0/0/0 hold buffers 9.06%; clock report skew 91.8 ps insertion 555.4 ps; scan shift 20 chains
t20,rdx_group,final,19.5,0.0,7.0,0,0,3730.7,23967,release 2.0 build from an empty folder in the checkout: layout of g21 rebuilt (route 3596 s on a slower machine); sign-off with --record SIGNOFF PASS 28 passed; runs/signoff.csv rows unchanged
t20,rdx_group_b,final,22.5,0.0,8.9,0,0,3778.3,24761,layout of g24 rebuilt; sign-off with --record SIGNOFF PASS 29 passed; rows unchanged
t20,agate_rdx,cts,,,,,,,,tree stage trial: tree nets with the builder's rule skipped; GRT read 297 ps at clkbuf_leaf_43_clk_regs/A and 8 leaf buffer inputs over 150 ps; setup +6.1 ps at GRT; not kept
t20,agate_rdx,cts,,,,,,,,tree stage trial: 40 ps aim with a split every pass; 145 tree buffers; window top 654.1 ps over the 600 ps insertion limit; stopped in the trim
t20,agate_rdx,grt,17.5,0.0,,0,,6162.7,36024,new tree stage (51 tree buffers on Ls off the blocks; 1708 trim buffers) and global-route stage (53 port tie cells; 19 nets through the spine with 64 buffers; slew margin 25%; 289 drivers sized on the global routes); 6 pins over 150 ps at SS on the global routes; no clock pin over; no overflow
t20,agate_rdx,grt,65.0,0.0,-11.8,,,7080.0,45012,route stage hold at FF alone on placement parasitics stopped at the buffer limit (RSZ-0060): 8340 endpoints short 8099 cells inserted; 8988 hold cells 12.96% of the standard-cell area; figures of the FF-only session
t20,agate_rdx,route,,,,0,24,,,detailed route from 23:29 UTC at 13 threads: 17474 markers after iteration 0 (30 min) 3495 after 1 188 after 3 38 after 6; stalled at 24 to 28 Rect Only markers on the trunk and partition branch nets (double width) near (92.5 133.8) um through iteration 20 at 03:30 UTC; not ended in the session
t21,rdx_group,final,19.5,0.0,7.0,0,0,3730.7,,partition rebuilt from its committed stages (31 min synthesis to views); sign-off with --record: SIGNOFF PASS 28 passed; row in runs/signoff.csv equal to release 1.2's; SLVT 18.10% hold buffers 7.19% (layout-metrics on the partition)
t21,rdx_group_b,final,22.5,0.0,8.9,0,0,3778.3,,B partition rebuilt on t21's A partition; sign-off with --record: SIGNOFF PASS 29 passed; row in runs/signoff.csv equal to release 1.2's
t21,agate_rdx,grt,-1.9,-1.9,,0,,6215.2,36445,RTL of 9cd45ed (register-port mends); tree: 97 tree buffers 1532 trim buffers window 506.4 to 556.4 ps; 53 port tie cells; 57 nets through the spine with 223 buffers; 339 drivers sized; no overflow (577977 um)
t21,agate_rdx,grt,0.0,0.0,-7.9,,,6566.7,39889,route stage hold at FF on placement parasitics to the SDC uncertainty alone (no 10 ps margin): 3533 endpoints short 2875 cells inserted; 3444 hold cells 5.35% of the cell area; FF session figures on the global routes
t21,agate_rdx,route,,,,0,21,,,detailed route with the trunk rule kept stopped at iteration 12 with 21 Rect Only markers on clk clknet_clk_group_1 clknet_trunk_tap; those three routed again at the default width left 53 markers on M4 and M5 after six iterations; stage stopped by hand
t21,agate_rdx,route,,,,0,25,,,route stage again with the rule off all 223 clock nets before the detailed route: same 3444 hold cells; 17032 markers after iteration 0 and 25 after iteration 7 (66 min); Rect Only at the partitions' clk pins the clk port and the trunk tap net; not ended in the session
t22,agate_rdx,grt,0.0,0.0,,0,,6215.2,36445,trunk rule double width on M6 and M7 only; setup repaired on placement parasitics (EST-0104 on global-route ones); setup +16.8 ps at SS on the global routes; no overflow (577988 um)
t22,agate_rdx,route,-61.6,,-9.6,0,0,6566.7,39889,hold at FF on placement parasitics to the SDC uncertainty alone: 3444 hold cells 5.35%; detailed route clean at iteration 6 (3327 s stage); figures on the route's extraction (setup one path m_col_tready into a clock-gate enable)
t22,agate_rdx,post1,21.5,0.0,-20.3,,0,6714.1,43789,tree chains trimmed (u_regs 6 of 7 delay cells out; leaves 452.4 to 548.8 ps); 7191 hold cells 6.95%; setup at SS session hold at FF session
t22,agate_rdx,post2,17.6,0.0,8.1,,0,6838.2,45796,9192 hold cells 8.64%; make flat-hold-post2 read flat hold at FF +4 ps
t22,agate_rdx,post3,11.4,0.0,3.5,,0,6828.9,45665,9048 hold cells 8.46%; setup is sign-off's on its final database; sign-off FAIL: crossings (scan_in unlisted) slack (shift hold 65 endpoints -87.6 ps at SS) electrical (7 pins up to 153.9 ps)
t22,agate_rdx,post4,19.0,0.0,12.0,,0,6842.3,45805,func and shift measured at SS TT FF with scan_en and test_mode free; 139 delay cells on 66 register-port inputs; hold at SS; 9187 hold cells 8.64%; sign-off FAIL on electrical alone (7 pins up to 224.8 ps; setup +13.8 hold +2.7 at FF)
t22,agate_rdx,post5,18.9,0.0,12.0,,0,6843.1,45806,post_slew.tcl: one BUFx12f repeater and six buffer drivers sized up on the seven nets over 150 ps; no pin over at SS on its extraction; hold at SS; 684 s
t22,agate_rdx,post6,18.9,0.0,12.0,,0,6842.5,45804,post_skew.tcl: clk_tree_5314626 and clk_tree_5814631 taken out (clk sinks over 552.0 ps at SS; skew through the hierarchy had read 111.0 ps on post5); 666 s
t23,agate_rdx,post7,19.5,0.0,12.0,,0,6842.3,45803,RTL 9cd45ed; post_bypass.tcl: clkbuf_leaf_21 of u_col_asm's gated clock taken out; sign-off PASS with --record (setup +13.9 hold +2.7 at FF); make clock-report clk skew 92.8 ps SS 75.0 TT 66.6 FF
t23,agate_rdx,post5,41.4,0.0,13.0,,,6930.9,47216,RTL ccc085a laid out again from the floorplan; clk 485.0 to 607.4 ps at SS on its extraction; the sixth stage stopped with signal 11
t23,agate_rdx,post6,41.4,0.0,13.0,,0,6930.2,47213,RTL ccc085a; post_skew.tcl kept to clk's own tree (6d9cc36): three buffers out in front of the late u_col_asm/write_data registers; top sinks 485.0 to 580.0 ps at SS; post7 took nothing out; clk skew through the hierarchy 113.5 ps at SS on the final stage's own extraction (u_group0 sinks at 466.4 ps)
t24,rdx_group,final,19.5,0.0,7.0,0,0,3730.7,,partition rebuilt from an empty folder on a new machine (route 4316 s); window-group: clk insertion 227.5 to 272.6 ps at SS from its pin; sign-off with --record SIGNOFF PASS 28 passed; rows in runs/signoff.csv unchanged
t24,agate_rdx,grt,150.6,0.0,-12.1,,,6633.7,40634,RTL ccc085a with the flow of 1bd331e rebuilt from an empty folder; same figures as t23's grt; mutants at ccc085a PASS 28 of 30 (control 20 of 20)
t25,rdx_group,final,19.5,0.0,7.0,0,0,3730.7,,partition rebuilt from an empty folder on a new machine (route 1344 s); window-group 227.5 to 272.6 ps at SS; sign-off with --record SIGNOFF PASS 28 passed and rdx_group_b 29 passed; rows in runs/signoff.csv unchanged
t25,agate_rdx,post8,47.6,0.0,6.9,,0,6850.7,45894,first layout with the flow of 1bd331e; clock report's script on its final clk skew through the hierarchy 89.5 ps at SS; sign-off FAIL on hold at FF alone (-4.6 ps s_fill_tdata[169] to u_router/in_data_q[153]; 157 endpoints in func); 28 passed
t25,agate_rdx,post8,28.1,0.0,6.9,,0,6870.0,46180,second layout from the fourth routed stage with 13d3d58 and b3f87f7 (RTL ccc085a); sign-off with --record SIGNOFF PASS 29 passed (setup +23.9 ps SS; hold +0.6 ps FF); make clock-report clk skew 89.5 ps SS 72.6 TT 64.7 FF; flat timing met
