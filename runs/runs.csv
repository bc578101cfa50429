run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
synth-1,uncommitted,synthesis,-1.592,-66.378,,,,330821,33572,"window loader and matcher as black boxes; script check only; ideal clocks and fan-out wires before repair; area of standard cells"
synth-2,uncommitted,synthesis,-2.651,-101.710,,,,549530,49980,"first complete synthesis with ROW_WINDOWS 16; RTL before its first commit"
synth-3,927da69,synthesis,-1.736,-185.335,,,,559144,50760,"ROW_WINDOWS 16; layout estimate +0.05 ns; equivalent to the RTL"
synth-3-w8,927da69,synthesis,-2.751,-718.371,,,,473449,44679,"ROW_WINDOWS 8 for sizing; nearest 37000 cells"
synth-3-w12,927da69,synthesis,-1.820,-165.400,,,,515054,47432,"ROW_WINDOWS 12 for sizing"
synth-3-w20,927da69,synthesis,-1.102,-43.442,,,,602125,53954,"ROW_WINDOWS 20 for sizing"
synth-3-w24,927da69,synthesis,-2.323,-173.503,,,,644412,57381,"ROW_WINDOWS 24 for sizing"
cts-1,48cce43,cts,-1.715,-69.197,0.061,,,,,"tree of clkinv 4/8/16 and clkbuf 8/16 with a skew limit of 0.25 ns; core mean arrival 3.362 ns at ss; misses are the 41 register-port inputs"
cts-2,48cce43,cts,-1.415,-56.834,0.054,,,,,"no skew limit; core mean arrival 3.037 ns at ss"
cts-3,0d25133,cts,-2.070,-80.346,0.050,,,,,"same tree cells on the new placement; core mean arrival 3.564 ns at ss, late arrival over 3.5 ns"
cts-4,0d25133,cts,-1.058,-38.469,0.053,,,,67011,"tree of clkinv 8/16 only; core mean arrival 2.722 ns at ss; 54 hold buffers"
layout-1,0d25133,final,-0.914,-34.875,0.059,0,0,721774,67791,"routed and streamed; 5 schedule groups 213 to 251 ps early after routing (limit 150 ps); hold share 0.20 %; misses are the 41 register-port inputs"
synth-4,7ad783f,synthesis,-2.005,-145.619,,,,476303,44699,"ROW_WINDOWS 8; report with ideal clocks and fan-out wires before repair; the CI synthesis"
place-2,7ad783f,placement,0.447,0.000,,0.099,,2927495,66598,"scan swapped and stitched, repaired, detailed placement; ideal clocks at ss; worst ends are scan_in at their 10 ns budget; internal worst +0.783 ns"
cts-5,f599798,cts,0.776,0.000,0.053,,,,,"tree builder's own root in the channel, clkinv 8/16; core mean arrival 2.828 ns at ss; 61 hold buffers"
layout-2,f599798,final,0.972,0.000,0.077,0,0,,,"forced trunk; trim moved group pins onto other leaves; clock report fails (core insertion 3.513 ns, shift skew 0.797 ns, result group 245 ps)"
layout-3,f599798,final,0.875,0.000,0.074,0,0,,,"tree builder's own root; trim stepped each leaf once; clock report fails (co-add bank 0 192 ps)"
layout-4,f599798,final,0.875,0.000,0.074,0,0,727149,67213,"clock report passes; hold share 0.43 %; sign-off slack and electrical fail (1498 slew pins on scan enable nets, shift hold -0.105 ns)"
layout-5,f599798,final,0.818,0.000,0.057,0,0,,,"kit's extraction rules, scan enable freed for slew repair, shift hold session; sign-off fails (9 slew pins, shift hold -0.078 ns)"
layout-6,f599798,final,0.816,0.000,0.145,0,0,732608,,"scan mode freed too, hold margin 0.1 ns; sign-off slack and electrical pass (setup 0.741 ns, hold 0.138 ns); hold share 1.44 %"
layout-7,f599798,final,0.816,0.000,0.145,0,0,732591,69312,"trim resizes its delay buffers; clock report passes (insertion 3.358 ns, skew 0.543 ns, groups within 94 ps); hold share 1.44 %; sign-off slack and electrical pass (setup 0.741 ns, hold 0.138 ns)"
offset-1,f599798,final,0.410,0.000,0.130,,,,,"schedule test: sum bank 0 -400 ps, co-add bank 1 +200 ps, capture +300 ps; capture group 398 ps off"
offset-2,f599798,final,0.409,0.000,0.130,0,0,,,"same schedule with the trim of layout-7; every group within 102 ps; core insertion 3.601 ns over the limit because of the +300 ps group"
signoff-1,f599798,signoff,0.741,0.000,0.138,0,4,732590,69312,"full sign-off of layout-7: 20 checks pass; final netlist unreadable (buffer and net of one name); 4 npc.2 markers"
layout-8,5113610,final,0.775,0.000,0.147,0,0,727453,,"scan buffers and lockups named apart from their nets, and2_0 padded, core clock root moved into its channel; clock report passes (insertion 3.300 ns, skew 0.306 ns, groups within 100 ps); hold share 1.08 %; router estimate of slack"
layout-9,8a5b95e,final,0.764,0.000,0.142,0,,727550,,"register-port words bounded at their registers; ECO slew repair to a 5% margin; sign-off crossings, electrical, parasitics and slack pass (setup 0.764 ns, hold 0.142 ns); insertion 3.294 ns, skew 0.300 ns; hold share 1.08 %"
signoff-2,5113610,signoff,0.762,0.000,0.142,0,0,727453,,"full sign-off of layout-8: 27 checks pass (DRC, LVS, IR, power, gatesim, equiv, rtl among them); crossings (register-port words), electrical (5 pins 1% over slew) and record fail"
layout-10,77ba91f,final,,,,,,,,"scan order keeps each accumulator register group together (each chain leaves a group at most once); clock report fails: core insertion 3.839 ns at ss, over 3.5 ns in every domain; latest register behind a window-slot clock gate"
cts-6,uncommitted,cts,-0.081,-0.081,0.053,,,,,"placement of layout-10; trunk of three clkbuf_16 to the middle of the band with all gated nets listed; core mean arrival 3.944 ns at ss"
cts-7,uncommitted,cts,0.586,0.000,0.052,,,,,"placement of layout-10; clock gates made sdlclkp_4; core mean arrival 3.366 ns, unchanged"
cts-8,uncommitted,cts,-0.071,-0.071,0.050,,,,,"cts-6 with strong gates; gated trees unbalanced; core mean arrival 4.341 ns"
cts-9,uncommitted,cts,0.336,0.000,0.058,,,,,"strong gates, only the six port nets listed; gates drive their registers directly: 1.58 ns gate delay, 2.2 ns slew; core mean arrival 3.239 ns"
cts-10,uncommitted,cts,0.397,0.000,0.064,,,,,"cts-9 below a one-buffer trunk; core mean arrival 3.616 ns"
cts-11,uncommitted,cts,,,,,,,,"strong gates and gate copies (273); builder latency 2.628-3.020 ns; stopped on the root check (root in the band at 1381, 1257 um)"
cts-12,uncommitted,cts,0.336,0.000,0.058,,,,,"cts-9 with gate copies allowed: no copies, the same tree as cts-9"
layout-11,048a3e2,final,0.815,0.000,0.147,0,0,,,"strong clock gates with 273 copies, core root in the band; clock report passes: core insertion 3.350 ns at ss and 1.252 ns at ff, skew 0.467 / 0.167 ns, groups within 98 ps; hold share 1.24 % (2,166 buffers); router estimate of slack"
signoff-3,048a3e2,signoff,0.734,0.000,0.111,0,0,729880,,"full sign-off of layout-11: 25 checks pass (DRC, LVS, slack, power 99.8 mW, IR among them); equiv and rtl (5 accumulator result registers moved below a window gate's copy by the ECO trim), gatesim (final test=entries) and electrical (0.65 ns slew on the 1.2 mm wire from the core_clk pin to a root in the band) fail"
layout-12,281467b,final,0.826,0.000,0.152,0,0,730533,,"ECO trim keeps to ungated leaf nets; stages fail if a register changes between gated and ungated clocks; core root at the south end of its channel; clock report passes: core insertion 3.121 ns at ss and 1.184 ns at ff, skew 0.478 / 0.168 ns, groups within 95 ps; hold share 1.39 % (2,414 buffers); router estimate of slack"
signoff-4,281467b,signoff,0.752,0.000,0.124,0,,730533,,"full sign-off of layout-12 with --record: 27 checks pass (equiv, rtl, gatesim, electrical, slack, crossings, power 99.8 mW, IR, routing among them); DRC and LVS fail on a GDS left from layout-11 (make judged it against the DEF's old date); runs/signoff.csv written"
signoff-5,7352c2e,signoff,0.752,0.000,0.124,0,0,730533,44431,"full sign-off of layout-12 with the GDS streamed again: SIGNOFF PASS, 30 checks pass; power 99.85 mW; IR 0.036 %; DRC 0, LVS clean; record within 2 %"
layout-13,88615ee,final,0.826,0.000,0.152,0,0,730533,,"layout-12 rebuilt after the layout tool's own options moved into variables of the tools include: identical final DEF, netlist and clock-tree database (md5), GDS equal by a stream compare (only timestamps differ), so signoff-5 holds for it"
signoff-6,586d319,signoff,0.752,0.000,0.124,0,0,730533,44431,"make signoff on a clean clone with an empty HOME: layout rebuilt (final DEF and netlist equal to layout-12), SIGNOFF PASS, clock report, hold share, reset, memory-pin, scan shift and clock-gate checks pass, views written; 39 minutes"
memory-1,94ba3ba,signoff,0.752,0.000,0.143,,,730533,,"layout-12 timed with the memory corner factors (signoff --only slack and make timing-classes): every slack item passes; worst memory read setup 2.623 ns at ss (3.094 before), worst hold into a memory 0.143 ns at ff (0.171 before)"
cts-13,uncommitted,cts,,,,,,,,"first placement of the netlist that moved with the memory factors; copying the camera FIFO gates stopped the tree builder (CTS-0900), and with them held its core latency was 3.33-3.47 ns: window-slot registers five levels under their gate"
cts-14,uncommitted,cts,,,,,,,,"the same placement with each core gate copied once per cluster of up to 12 registers (192 copies): builder's core latency 2.55-2.92 ns"
layout-14,8f2d7bb,final,0.345,0.000,0.137,0,0,733871,,"fixed outline, memory factors, gate copies by cluster, ECO trim fixes, pins inside the outline; clock report passes: core insertion 3.397 ns at ss and 1.267 ns at ff, skew 0.489 / 0.163 ns, groups within 105 ps; hold share 1.04 %; router estimate of slack"
layout-15,8f2d7bb,final,0.201,0.000,0.140,0,0,731224,,"layout-14's tree, route and ECO stages on layout-12's placement: core insertion 3.295 ns at ss and 1.256 ns at ff, skew 0.372 / 0.139 ns, groups within 118 ps; hold share 0.72 %"
signoff-7,2e97a1b,signoff,0.524,0.000,0.137,0,0,733871,43604,"make signoff on a clean clone (layout-14): SIGNOFF FAIL on electrical (guide_ready met logic without a buffer) and sdc (an early check derate under 1 read as relief); 27 checks pass, DRC 0, LVS clean; clock report, hold share, reset, memory-pin, scan shift, clock-gate and view checks pass; timing-classes stopped on the timer's wording of STA-0469"
layout-16,c9e7f1c,final,0.346,0.000,0.137,0,0,733875,,"layout-14 with a buffer on guide_ready and the memories' scaled hold as clock-pin uncertainty: same placement and trees, clock report unchanged; hold share 1.04 %"
signoff-8,c9e7f1c,signoff,0.524,0.000,0.137,0,0,733875,43604,"full sign-off of layout-16 with --record: SIGNOFF PASS, 29 checks; 11 bench runs from random starts, gatesim 22 of 22; coverage 99.4 / 97.4 %; mutants 28 of 30 and 19 of 20; power 104.8 mW; IR 0.036 %; DRC 0, LVS clean; runs/signoff.csv renewed"
classes-1,2302d3d,timing,0.524,,0.137,,,,,"make timing-classes on layout-16 with signoff-8's parasitics: every class met; worst setup scan ports 0.524 ns and internal core_clk 0.564 ns, memory read 2.112 ns; worst hold 0.137 ns; its three failing cases fail as named"
signoff-9,2302d3d,signoff,0.524,0.000,0.137,0,0,733875,43604,"release run: make signoff SIGNOFF_ARGS=--release on a clean clone with an empty HOME; layout-16 rebuilt byte-identical; SIGNOFF PASS, 30 checks with the record; clock report, hold share, reset, memory-pin, scan shift, clock-gate, view (check-views: 257 pins, arcs within 5.4 ps) and timing-class checks pass; 62 minutes"
eco-trial,uncommitted,eco,,,,,,,,"the layout tool's netlist update on layout-16 with a patch of the FIFO alone: every scan flip-flop turned plain (11,701 cells changed master), 4,820 cells removed, wires of 29,001 nets dropped; not used"
eco-1,uncommitted,eco,-9.921,-1860.811,0.477,,,,,"FIFO patch alone, cones copied from the synthesized netlist: 354 register inputs, 1,128 copied gates with synthesis's sizes on long wires; setup after routing at ss"
eco-2,uncommitted,eco,0.345,0.000,0.118,,0,,,"FIFO patch alone: 20 new registers take over the synchronisers' loads, nothing copied; 20 cells added, 4 removed; final setup at ss, hold at ff"
eco-3,uncommitted,eco,0.185,0.000,0.113,,0,,,"whole patch, 361 copied gates: a removed scan flip-flop had left its chain open (the equivalence checker stopped on u_matcher.frame_flags[15]); chains now joined around removed registers; scan shift passes"
eco-4,uncommitted,eco,0.182,0.000,0.112,,0,,,"the project's comparison with the patched synthesis found 7 host_rdata bits and 2 lost flags wrong (nets reused by the released synthesis's names); reference changed to the layout's own netlist: no difference"
eco-5,uncommitted,eco,0.345,0.000,0.137,,0,,,"new loads take the nearest copy of a buffered net (189 of 383 moved); setup before repair -3.507 ns (was -5.294)"
eco-6,uncommitted,eco,0.345,0.000,0.137,,0,,,"two repair rounds, the second on extracted wires at a 20 % slew margin, weak copied gates upsized (16 steps), scan enable freed for slew repair, new names escaped; own timer: no slew miss"
eco-flag,uncommitted,synthesis,-0.343,,,,,,,"study: the flag-only fix of a missed exposure-9 block end on top of the 1.1 patch; 55 changed inputs (44), 58 new registers, 374 copied cells; stage-3 slack with ideal clocks +0.288 to -0.343 ns; not taken"
signoff-10,uncommitted,signoff,0.520,,0.109,,,,,"ECO configuration on eco-3's layout, logic and timing groups: crossings (an old reset entry), frozen (except list) and electrical (slew 0.718 ns on a copied gate) fail; equiv and slack pass"
signoff-11,uncommitted,signoff,0.520,,0.129,,,,,"on eco-5's layout: electrical fails, 4 pins at up to 0.527 ns of slew (a copied a221oi_1); equiv, crossings and slack pass"
signoff-12,uncommitted,signoff,,,,,,,,"on eco-6's layout before the names were escaped: 194 nets without parasitics; electrical passes; stopped"
signoff-13,uncommitted,signoff,,,,,,,,"on eco-6's layout: electrical fails on 95 scan-enable pins of the new flip-flops (0.542 ns); stopped"
eco-7,d4f06f0,eco,0.520,0.000,0.121,0,0,739265,43727,"final ECO layout of the release 1.1 patch on layout-16: 44 register inputs changed, 56 registers added, 4 removed, 342 gates copied, 20 signals taken over; repair rounds 413 and 220 cells; sign-off figures of signoff-15 (setup at ss, hold at ff in shift mode); core_clk insertion 3.398 / 1.281 ns, skew 0.489 / 0.175 ns; hold share 1.04 %"
signoff-14,uncommitted,signoff,0.520,0.000,0.121,0,0,739265,43727,"ECO configuration on the layout of eco-7, every group but function: 24 checks pass, DRC 0, LVS clean, frozen 7 of 7; cells added 1,102, removed 399, moved 0, nets rerouted 3,246"
signoff-15,d4f06f0,signoff,0.520,0.000,0.121,0,0,739265,43727,"make signoff SIGNOFF_ARGS=--record in the working build: SIGNOFF PASS spu-eco, 30 checks, goals 6 of 6; 12 bench runs (20 items), gatesim 24 of 24, coverage 99.42 / 97.67 %, mutants 28 of 30 and 19 of 20; layout-16 equal to release 1.0's checksums; every own check and the FIFO proof pass; 46 minutes"
signoff-16,d4f06f0,signoff,0.520,0.000,0.121,0,0,739265,43727,"release run of 1.1: make signoff SIGNOFF_ARGS=--release on a clean clone with an empty HOME; layout-16 rebuilt and equal to release 1.0's checksums (DEF and GDS); the ECO's DEF byte-identical to eco-7's; SIGNOFF PASS spu-eco, 31 checks with the record; every own check and the FIFO proof pass; 44 minutes"
rebuild-1,d4f06f0,final,,,,,,,,"release 1.0 rebuilt from release 1.1's commit in a worktree (make check-release-1.0 with an empty build folder): synthesis to GDS in 3.5 minutes, final DEF and date-free GDS equal to release 1.0's checksums"
layout-17,2e941a9,final,0.386,0.000,0.075,0,,,,"release 1.1's RTL laid out from synthesis with release 1.0's flow (no ECO): core_clk insertion 4.601 ns at ss (limit 3.5), mean 4.225, skew 0.321 ns; builder's core latency 4.03 to 4.24 ns (layout-16: 2.71 to 3.06) with 23 cells to the latest window-slot registers; the tree stage needs a fix that holds for any placement; router's estimate of slack"
cts-15,uncommitted,cts,,,,,,,,"layout-16's placement, tree stage only, on a forecast of extraction: padded clkinv_8 branches reach 0.21 ns past the latest unpadded one; a skew limit or a tree built on the forecast is 0.5 to 0.9 ns later; clkinv_16 alone: builder 2.520-2.851 ns, latest register 3.140 ns (3.382 before)"
cts-16,uncommitted,final,0.636,0.000,0.141,0,0,733814,,"layout-16's placement with a core tree of clkinv_16 alone: core insertion 3.187 ns at ss and 1.219 ns at ff, skew 0.514 / 0.146 ns, groups within 90 ps; hold share 0.92 %; two slew misses (0.85 ns) on a pixel net that the ECO's reroute stretched"
cts-17,uncommitted,cts,,,,,,,,"clkinv_16 alone on layout-12's placement and on an earlier one, tree stage only: latest register 3.184 and 3.169 ns on the forecast (3.324 and 3.321 with clkinv_8)"
layout-18,be42b4c,final,0.327,0.000,0.137,0,,,,"layout-17's placement with clkinv_16 alone, the checked move up and the small trees rebalanced on extracted wires: core insertion 3.239 ns at ss, 1.204 at ff, skew 0.482 ns, test_clk skew 0.482 ns, groups within 133 ps, hold share 1.66 %; router's estimate of slack"
synth-20,24d56f9,synthesis,,,,,,2699012,50083,"first synthesis of release 2.0's RTL (in run layout-19): 50,083 cells against 44,582 for release 1.1's RTL with the same script; the register file grew by 3,000 to 4,000 cells (the walk's search filter, flag copy and started lookup), the walk itself about 1,550"
layout-19,24d56f9,final,0.732,0.000,0.134,0,,,,"release 2.0's RTL from synthesis: core_clk insertion 3.186 ns at ss, skew 0.477 ns, groups within 102 ps, hold share 0.96 %; the root beside the pin drove the 1.1 mm wire to two first-level inverters with 0.54 ns of slew (three clock pins over 0.5 ns)"
layout-20,fda86c3,final,0.785,0.000,0.136,0,0,813949,49232,"layout-19's placement with the root at the north end of the channel: no slew miss, insertion 3.247 ns, skew 0.466 ns, groups within 116 ps, hold share 0.91 %; 187 of 255 pins had moved from release 1.0's positions with the new placement"
place-1,uncommitted,final,0.579,0.000,0.136,,,,,"layout-19's floorplan with the cosmic stage's registers held in the band beside the co-add column: the placement spread the matcher further from the root, core insertion 3.548 ns (over the limit) and setup 0.21 ns worse; not taken"
signoff-17,fda86c3,signoff,0.786,0.000,0.127,0,0,813949,49232,"sign-off command on layout-20, every check but the function group and the record: 23 checks pass, DRC 0, LVS clean, power 105.7 mW, IR 0.036 %; rtl proof rests on random cycles for 4 of 36,991 points (the loader's multiplier)"
classes-2,fda86c3,timing,0.786,,0.141,,,,,"make timing-classes on layout-20 with signoff-17's parasitics: every class met; memory read 2.617 ns at worst, the accumulator loop 2.195 ns, co-add reads 3.408 ns and writes 9.534 ns; the skew schedule stays at 0"
layout-21,1be5de3,final,0.649,0.000,0.134,0,,,,"pins placed from release 1.0's table: insertion 3.193 ns, skew 0.383 ns, hold share 0.70 %; 131 vertical pins 5 nm taller than the table (placed by their centres)"
layout-22,339ec43,final,0.290,0.000,0.145,0,,,,"pins made exactly as the table gives them: core_clk insertion 3.323 ns at ss (23 ps over the 3.3 ns aim, 1.252 at ff), skew 0.360 ns, test_clk skew 0.383 ns, groups within 110 ps, hold share 0.80 %; router's estimate of slack"
cts-18,uncommitted,final,0.352,0.000,0.147,,,,,"layout-22's placement with a gate copy per eight registers in place of twelve: insertion 3.443 ns, accumulator_result 0.197 ns off its offset; not taken"
signoff-18,04d7251,signoff,0.459,0.000,0.138,0,0,804783,49232,"make signoff SIGNOFF_ARGS=--record on layout-22 in the working build: SIGNOFF PASS, 29 checks; 12 bench runs, gatesim 24 of 24, coverage 99.51 / 98.15 %, mutants 26 of 30 and 18 of 20 (survivors 6, 10, 17, 26, 102, 106); power 105.9 mW, IR 0.036 %, DRC 0, LVS clean; every own check passed (pins, clock report, hold share 0.80 %, reset unknowns, memory pins, scan shift 8 chains of 1,516 to 1,519, clock gates, views and read-back within 5.0 ps, timing classes, FIFO proof); 62 minutes"
classes-3,04d7251,timing,0.459,,0.138,,,,,"make timing-classes on layout-22 with signoff-18's parasitics: every class met; memory read 2.352 ns at worst (stamp table), the accumulator loop 2.086 ns, co-add reads 3.456 ns and writes 9.751 ns, hold into the memories 0.178 ns; the skew schedule stays at 0"
signoff-19,04d7251,signoff,0.459,0.000,0.138,0,0,804783,49232,"release run: make signoff SIGNOFF_ARGS=--release on a clean clone of 04d7251 with an empty HOME; layout-22 rebuilt byte for byte; SIGNOFF PASS, 30 checks with the record; own checks through the views read-back passed (timing classes and FIFO proof still running when recorded)"
rebuild-2,04d7251,final,0.290,0.000,0.145,,,,,"release 2.0 rebuilt from its commit in a worktree (make check-release-2.0 with an empty build folder, THREADS=4): synthesis to GDS in 4 minutes 52 seconds; final DEF byte-identical and date-free GDS equal to flow/release-2.0.sha256 (layout-22); router's estimate of slack; make check-release-2.0-negative fails on a DEF with one cell moved by a site"
classes-4,04d7251,timing,0.459,,0.138,,,,,"make timing-classes on layout-22 with signoff-19's parasitics and the accumulator class split: accumulator loop (result to result through the forwarding select) 3.383 ns at ss, write_state[32] to write_state[51], 9.47 ns of path of which the 20-bit add as mapped takes 7.15 ns; paths into the result registers from outside them 2.086 ns, capture_sum[27] (tag) through the memory-operand select to write_state[51]; classes-3 had called 2.086 ns the loop"
synth-21,uncommitted,synthesis,,,,,,2755281,54520,"first synthesis of release 2.1's RTL: 54,520 cells against 50,083 for release 2.0's RTL with the same script; 1,710 more flip-flops (1,344 FIFO words, 256 armed flags, the check read), 64 more clock gates"
cts-19,a77abf9,final,0.382,,0.144,,,836173,,"layout-22's placement, clusters of each gate bounded to a span of 100 um: insertion 3.235 ns ss, skew 0.261; on layout-16's placement 3.343 ns (worse); flow's own slacks; not kept (the builder's whole tree moves with the clusters)"
cts-20,a77abf9,final,0.206,,0.135,,,843924,,"layout-22's placement, wide clusters split in two until within 100 um: insertion 3.373 ns ss; not kept"
cts-21,a77abf9,final,0.553,,0.137,,,837616,,"layout-22's placement, wide clusters split at 150 um: insertion 3.110 ns ss, 4% more cell area; on layout-16's placement 3.370 ns (worse than 3.187 unchanged); not kept"
cts-22,a77abf9,final,0.586,,0.144,,,809174,,"layout-22's placement, each core gate drives its registers itself as sdlclkp_4 with the builder's levels under it removed after the tree: insertion 3.292 ns ss / 1.244 ff, skew 0.378; on layout-16's placement 3.142 ns (from 3.187); kept"
cts-23,a77abf9,final,0.598,,0.144,,,,,"layout-22's placement, wide gates copied again for each part within 150 um after the tree: insertion 3.650 ns, skew 0.797 ns (over the limit); one leaf with 57 loads; failed"
cts-24,a77abf9,final,0.391,,0.142,,,,,"layout-22's placement, wide clusters split at 200 um: insertion 3.859 ns ss (over the 3.5 ns limit); failed"
layout-23,uncommitted,final,0.849,0.000,0.146,0,,,,"release 2.1's RTL from synthesis (54,520 cells) in release 2.0's outline, pins, memory placement and grid, with release 2.0's clock tree stage: core_clk insertion 3.280 ns ss / 1.255 ff, skew 0.414 ns, groups within 115 ps; router's estimate of slack"
trial-21,uncommitted,signoff,,,,,0,,,"the sign-off command without mutants, coverage and gatesim on layout-23: 25 checks passed (timing at every corner and mode, electrical, clocks, power, IR, DRC, LVS, antennas, equivalence, crossings, the twelve release 2.0 bench runs on release 2.1's RTL); 53 minutes"
layout-24,uncommitted,final,0.874,0.000,0.144,0,,,,"release 2.1's RTL with the clock tree stage of run cts-22 (core gates drive their registers without the builder's levels): core_clk insertion 3.195 ns ss / 1.240 ff (from 3.280 on layout-23), skew 0.336 ns, test_clk skew 0.337 ns, groups within 105 ps, hold share 0.48 %; router's estimate of slack"
nohold-1,f4c74bc,bench,,,,,,,,"the twelve sign-off bench runs (hand build, -O0, assertions off) on a copy of release 2.1's RTL without the matcher's hold of a walked camera: test=throughput,registers,stream_walk fails with 12 faults (the entries walked last take the next frame's first pixels); reset_handshake,empty_entries failed with an earlier version of its test, not for the hold; ten pass"
bench-on-20,cb7263e,bench,,,,,,,,"release 2.1's bench and model on release 2.0's RTL (rtl/ of 04d7251), the sign-off command's bench check: test=loader,cut_table_write fails (35 faults, entry 0 started by a cut write and sent) and test=reset_handshake,empty_entries fails (empty and over-long stamps start, then the accumulator's assertion); the other ten runs pass"
signoff-20,5d341f8,signoff,0.784,0.000,0.146,0,0,897775,54512,"record run: make signoff SIGNOFF_ARGS=--record in the working build on layout-24: SIGNOFF FAIL on the clock slew limit alone (slew at tt_025C_1v80 250 ps against 150 ps at 52 of 13,805 clock pins behind gates that drive their registers directly); 28 checks passed: 12 bench runs (76 s), gatesim 24 of 24, coverage 99.514 / 98.344 %, mutants 27 of 30 and 17 of 20 (survivors 6, 10, 17, 101, 106, 108), power 107.8 mW, IR 0.036 %, DRC 0, LVS clean; the figures written to runs/signoff.csv were not kept"
classes-5,uncommitted,timing,,,,,,,,"make timing-classes on layout-23 with the flow's own extraction: memory read 2.008 ns at worst (stamp table), accumulator capture 2.992, stage 2 into the result 1.922, the one-cycle loop 3.938 (write_state bit 32 to 51), write-back 8.659, hold into the memories 0.161 ns (guide); the schedule stays at 0"
own-22,df1eca6,signoff,0.849,0.000,0.146,0,,,,"layout-23 rebuilt from the release's files (run trial-22's build) and the project's own checks on it: pins, clock report, hold share 0.47 %, four-state reset, memory pins, scan shift (8 chains of 1,720 to 1,725, 3,514 cycles, 0 wrong) and clock gates passed; the views' read-back failed the stamp_ready setup arc at ss and tt (up to 73.6 ps against 20 ps); router's estimate of slack"
trial-22,df1eca6,signoff,,,,,,,,"the sign-off command with bench and gate-level runs on layout-23 rebuilt from the release's files: 16 checks passed when recorded (clocks 25 of 25 with the slew limit met, slack 42 of 42, corners, electrical, parasitics, sdc, constrained, exceptions, equiv, placement, grid, lvs); bench, gatesim, power, IR and DRC still running at landing"
arc-1,2bfd9c6,views,,,,,,,,"the slow view of layout-23 written again beside flat timing in one session, one change at a time: the setup of stamp_ready reads 68.4 ps over flat (98.6 ps rising) with the same offset on every endpoint, with or without derates, output loads or a port buffer; OpenROAD's model writer gives the flat figure without derates (-0.2511 against -0.2503 ns); cause inside the router's model writer not found (runs/views.rst)"
signoff-21,2bfd9c6,signoff,0.798,0.000,0.139,0,0,897282,54512,"record run: make signoff SIGNOFF_ARGS=--record in the working build on layout-23: SIGNOFF PASS, 29 checks (bench 87 s, gatesim 24 of 24, coverage 99.514/98.344 %, mutants 27 of 30 and 17 of 20, survivors 6 10 17 101 106 108; clocks 25 of 25, slew 129 ps; 107.8 mW, IR 0.036 %, DRC 0, LVS clean); own checks passed but the views' read-back (stamp_ready setup up to 73.6 ps off flat); figures in runs/signoff.csv"
layout-25,70cd9b4,final,0.849,0.000,0.146,0,0,897297,,"layout-23 with a buffer between the port and the logic at each output whose net also feeds logic inside (stamp_valid, scan_out[0]), put in by the ECO stage: router's figures, clock report (core_clk 3.280 / 1.255 ns) and hold buffers (0.47 %) as layout-23"
views-9,70cd9b4,views,,,,,,,,"make views and make check-views on layout-25: PASS at every corner and slew, every setup and hold arc within 5.5 ps and every clock-to-output arc within 5.9 ps of flat timing, all 257 pins agree (runs/views.rst)"
ci-3,70cd9b4,ci,,,,,,,,"make ci (.ci/run) on a clean clone with an empty HOME, beside the release run: 17 steps passed in 3,978 s (sources 3,729 s, FIFO proof beside them, synthesis 18 s, placement 26 s, equivalence 27 s, early 137 s, the own checks and their failing cases), over the 20 minutes that CI aims at"
signoff-22,70cd9b4,signoff,0.798,0.000,0.139,0,0,897297,54512,"release run: make signoff SIGNOFF_ARGS=--release on a clean clone of 70cd9b4 with an empty HOME and build folder, layout-25 from synthesis: SIGNOFF PASS, 30 checks, record 16 of 16 within tolerance (bench 94 s, gatesim 24 of 24, coverage 99.514/98.344 %, mutants 27 of 30 and 16 of 20, survivors 6 10 17 101 106 108 109; 107.9 mW, IR 0.036 %, DRC 0, LVS clean); every own check passed: clock report 3.280/1.255 ns, hold 0.47 %, scan 8 chains, views within 5.9 ps, timing classes, FIFO proof at depth 32"
rebuild-3,70cd9b4,final,,,,,,,,"release 2.1 rebuilt from its commit in a worktree (make check-release-2.1 with an empty build folder, THREADS=4): synthesis to GDS in 4 minutes 49 seconds; final DEF and date-free GDS equal to flow/release-2.1.sha256, the checksums of the release run signoff-22's layout-25"
classes-6,70cd9b4,timing,-2.535,,0.146,,,897297,,"layout-25 (release run signoff-22's build and parasitics) timed by class at 10 ns with release 2.1's constraints: 2,533 failing endpoints at ss, scan_in -2.535 ns against its 10 ns shift budget in func (runs/grade-100.rst)"
classes-7,70cd9b4,timing,-2.175,,0.146,,,897297,,"layout-25 at 10 ns with the grade's scan constraints, by class and unit: 2,517 failing endpoints, guide framer -2.175, stamp framer -2.128, matcher -2.110, register file -1.968, stage 2 into the result group -1.168 ns (runs/grade-100.rst)"
layout-26,uncommitted,final,0.116,0.000,0.144,0,0,931948,55809,"first layout of the 100 MHz grade from the plan's working tree: synthesis and every stage built to 10 ns, every offset 0; router's figures, synthesis 55,809 cells at -1.905 ns with ideal clocks; area less the memories (runs/grade-100.rst)"
classes-8,uncommitted,timing,0.117,0.000,0.141,,,931948,,"layout-26 by class at 10 ns with the flow's extraction: no failing endpoint; memory read 0.895 (stamp table), stage 2 into result 1.127, loop 1.442, internal core_clk 0.117 ns (register file) (runs/grade-100.rst)"
layout-27,uncommitted,final,0.444,0.000,0.138,0,0,931715,55809,"layout-26's placement with the stamp table 600 ps early in the clock tree and ECO stages: router's figures; the group within 36 ps of its offset (runs/grade-100.rst)"
classes-9,uncommitted,timing,0.444,0.000,0.136,,,931715,,"layout-27 by class at 10 ns: no failing endpoint; stamp table read 1.270, its read address 6.307 and write data 5.983, hold into it 0.499 ns (runs/grade-100.rst)"
layout-28,uncommitted,final,0.444,0.000,0.138,0,0,931715,55809,"layout-27 rebuilt in the main build from the working tree of the grade's flow: the same DEF and GDS as layout-27 (runs/grade-100.rst)"
signoff-23,uncommitted,signoff,,,,,,,,"both grades on layout-28, stopped after sign-off's crossings check failed at both: chain 0 left camera 2's domain from u_fifo.u_write_open.meta, a synchroniser's first stage, into a lockup latch (runs/grade-100.rst)"
layout-29,uncommitted,final,0.595,0.000,0.141,0,0,969170,55809,"scan stitch keeps every flip-flop ahead of a lockup latch off a synchroniser's first stage; the stamp table 152 ps from its -600 ps offset after routing, over the 150 ps limit (runs/grade-100.rst)"
crossings-1,uncommitted,crossings,,,,,,,,"sign-off's crossings check on layout-29: 9 of 9 items passed"
layout-30,uncommitted,final,0.595,0.000,0.141,0,0,969170,55809,"the stamp table at -650 ps, where two tree levels put it: 102 ps from its offset, insertion 3.301 ns at ss (runs/grade-100.rst)"
signoff-24,uncommitted,signoff,,,,,,,,"both grades on layout-30, stopped when the design review showed the early stamp table's clock pins over the 0.5 ns slew limit (design review G1)"
layout-31,466a9eb,final,0.379,0.000,0.145,0,0,953246,55809,"the release candidate of the 100 MHz grade: every offset 0; router's figures; clock report 3.303 / 1.242 ns at ss / ff, skew 0.412 / 0.145 ns, groups within 117 ps; hold buffers 0.86 % (runs/grade-100.rst)"
bench-5,70cd9b4,bench,,,,,,,,"the bench at 10 ns (signoff run signoff/spu100.toml --only lock,design,bench, the RTL and bench of release 2.1): 10 of 12 runs pass; throughput,registers,stream_walk fails (the FIFO flood cannot fill a FIFO, and the throughput figure is 750 per 1,000 cycles) and entries,walks fails (camera 0 starts a frame early after the shorter clear); build 50 minutes (runs/grade-100.rst)"
bench-6,70cd9b4,bench,,,,,,,,"bench-5's build run by hand at 9.5 to 13.333 ns and with 48 more seeds, beside copies of the RTL with print-only probes bound in and one without the matcher's hold: both failures are the bench's stimulus, timed for 13.333 ns; block_ends fails for 6 of 12 other seeds at 10 ns and entries,walks for 2 (specification, section Known weaknesses)"
classes-10,466a9eb,timing,0.485,0.000,0.144,,,953246,,"layout-31 by class at 10 ns with the parasitics of the 100 MHz record run: no failing endpoint; guide stream 0.485, stamp stream 0.497, internal core_clk 0.572, memory read 0.877 (stamp table), stage 2 into result 1.381, loop 2.185 ns; hold at ff 0.144 ns (specification, section Budgets at 100 MHz)"
classes-11,466a9eb,timing,0.515,0.000,0.144,,,953246,,"layout-31 by class at 13.333 ns with the parasitics of the 75 MHz record run: no failing endpoint; scan_out 0.515, stamp stream 1.630, memory read 2.543, internal core_clk 3.300 ns"
clocks-1,466a9eb,clocks,,,,,,,,"make clock-report-signoff on layout-31 with the 100 MHz record run's parasitics: core_clk insertion 3.422 / 1.309 ns at ss / ff (3.303 / 1.242 ns with the flow's extraction), skew 0.426 / 0.150 ns, test_clk skew 0.484 / 0.205 ns, every group within 103 ps of its offset 0"
own-31,466a9eb,checks,,,,,,,,"the project's own checks on layout-31: pins, four-state reset (no unknown output), memory pins, scan shift (8 chains, 3,514 cycles, 0 wrong), clock gates, views with the functional SDC of both grades, check-views at 10 and 13.333 ns (257 pins, every port arc within 4.8 ps of flat timing), FIFO reset proof at depth 32: all passed"
signoff-25,466a9eb,signoff,0.485,0.000,0.144,0,0,953245,55801,"record run of the 100 MHz grade (signoff run signoff/spu100.toml --record, layout-31, beside signoff-26): 24 checks passed (timing 0.485 / 1.714 / 2.255 ns setup and 0.144 ns hold, clocks, electrical, sdc, DRC 0, LVS clean, 139.0 mW, IR 0.043 %); bench, gatesim, coverage, mutants and the throughput goal fail on the locked bench's two runs (pending rows added after the run started)"
signoff-26,466a9eb,signoff,0.515,0.000,0.144,0,0,953245,55801,"record run of the 75 MHz grade (signoff run signoff/spu.toml --record, layout-31): SIGNOFF FAIL on rtl alone, whose register pairing left 3,094 registers of each side unpaired where signoff-25 paired all of the same netlist; 28 checks passed: bench 12 of 12, gatesim 24 of 24, coverage 99.514 / 98.344 %, mutants 27 of 30 and 16 of 20, setup 0.515 / 1.639 / 2.097 ns, 111.2 mW, IR 0.036 %, DRC 0, LVS clean"
ci-6,d6a4fc0,ci,,,,,,,,"make ci (.ci/run) on a clean clone with an empty HOME, beside signoff-25 and signoff-26: 19 steps passed in 3,880 s (sources 3,515 s; the bench at 10 ns and the FIFO proof beside them, the bench's two misses open on the pending list; early sign-off of both grades)"
rtl-1,9e5bc43,rtl,,,,,,,,"signoff run signoff/spu.toml --only rtl on layout-31 after signoff-26's rtl failure: 7 of 7 items passed in 541 s, every register paired (runs/grade-100.rst)"
bench-7,52316f2,bench,,,,,,,,"release 3.0's bench with the port digest added, built once as one process and once with a process for each test (52316f2), the twelve runs at 13.333 ns and 10 ns: the same digests from both builds, build 73 s at -O1 against about 46 minutes, 82 s of processor time for the twelve at 13.333 ns; at 10 ns throughput,registers,stream_walk and entries,walks fail as in bench-5; the digests became tests/cases/bench_digests_75mhz.txt"
ci-7,52316f2,ci,,,,,,,,"make ci (.ci/run) on a clean clone with an empty HOME: 19 steps passed in 1,007 s (sources 703 s with the bench at 10 ns and the FIFO proof beside them, synthesis 13 s, placement 21 s, equivalence 26 s, early 110 s and 104 s); mutants 27 of 30 and 17 of 20, mutant 109 proved equivalent"
order-1,c9c81af,bench,,,,,,,,"the round robin's first turn after a core reset (second part of cadence_order): passes at both grades with seed 4 and seeds 13 to 24; the sign-off command's mutant netlist with mutant 108 on, and an RTL copy of the change, fail at both grades with guide packets from cameras 3 0 1 2 2 3 0 1"
timing-1,9a82901,bench,,,,,,,,"the twelve sign-off runs at 13.333 ns and 10 ns with the normal-operation tests timed from the core period: 12 of 12 at both, FIGURE pixels_per_kcycle 1000 at both; digests at 13.333 ns equal release 3.0's apart from block_ends"
timing-2,9a82901,bench,,,,,,,,"timing-1's bench with seeds 101 to 112: 144 of 144 at 13.333 ns, 143 of 144 at 10 ns (entries,walks seed 111, the held stop that 1a1495a settles)"
timing-3,9a82901,bench,,,,,,,,"copies of the RTL at both grades: an ingest whose cut notice never carries the overflow fails the flood (camera N flooded its FIFO but FLAGS reads 00000000); a matcher idle one cycle in 16 fails the window (FLAGS 08080808); a write to a pending entry never refused, and a cadence end that clears the pending flags, fail entries (register 02 reads 000000f0, model 000000f1)"
timing-4,9a82901,gatesim,,,,,,,,"timing-1's runs on the synthesized and final netlists of layout-31 from three random starts and all ones, built as sign-off's gatesim builds them: 96 of 96 at 13.333 ns and 96 of 96 at 10 ns"
resets-1,0a92f60,bench,,,,,,,,"the reset tests at each grade's minimum: the twelve sign-off runs and seeds 101 to 112 at 13.333 ns (160 of 160) and the four reset runs with every seed at 10 ns, with test=reset_edge and reset_length at 320 ns; digests at 13.333 ns equal release 3.0's apart from reset_transfer and reset_handshake,empty_entries"
resets-2,0a92f60,bench,,,,,,,,"print-only probes of the walks and of the register port's done in a copy of the RTL: every in-walk camera reset of reset_length inside its walk at both grades (0.51 to 1.65 us after its start, 0.67 to 1.86 us before its end at 10 ns); a copy whose camera reset drops the rest of its walk fails reset_length on cameras 0, 1 and 3 at both grades (release 3.0's bench: camera 1 only at 10 ns)"
resets-3,0a92f60,bench,,,,,,,,"a copy whose host side keeps its request to the core through a host reset: reset_handshake,empty_entries fails at both grades with reads of the cut register (register 10 reads 53505531, model 0000ff08); release 3.0's bench saw one TABLE_ADDR read-back"
resets-4,0a92f60,bench,,,,,,,,"copies whose request and done crossings take one core cycle more each (their bounds): pass at both grades; with the request crossing one cycle longer still, reset_handshake fails at both grades, where release 3.0's bench passes"
resets-5,0a92f60,gatesim,,,,,,,,"the three changed reset runs on the final and synthesized netlists of layout-31, three random starts and all ones, at both grades, and on the final netlist with seeds 101 to 112: 120 of 120"
walks-1,1a1495a,bench,,,,,,,,"the twelve sign-off runs at both grades with the walk tests scaled by the core period and the model's held stop: 12 of 12 at both; digests at 13.333 ns equal release 3.0's apart from walks and overrun"
walks-2,1a1495a,bench,,,,,,,,"walks-1 with seeds 101 to 112: 156 of 156 at both grades (with the sign-off seeds), and 48 of 48 on each netlist at each grade from three random starts and all ones"
walks-3,1a1495a,bench,,,,,,,,"print-only probes of the walks, the stamp framer's pass and the matcher's hold: stream_walk (seed 2) walks 1,572 and 1,568 cycles and holds camera 0 for 35 and 30 cycles at 13.333 and 10 ns; worst_walks 1,369 and 1,364 cycles, no hold; the framer's pass ends 704 cycles after the trailer of entry 21; the held stop of walks clears frame 24's end by at least 6.0 and 4.3 us and frame 25's by 9.2 and 6.0 us over 13 seeds"
nohold-2,1a1495a,bench,,,,,,,,"a copy of the RTL without the matcher's hold of a walked camera (assertions out): throughput,registers,stream_walk fails at 13.333 ns (12 mismatches) and at 10 ns (10), stamp packet of camera 0 entry 249 word 1; the other runs pass"
notheld-1,1a1495a,bench,,,,,,,,"a copy whose stop is never held: entries,walks fails in walks at both grades (stamp packet of camera 1 entry 20 word 4), and markers,worst_walks, throughput,registers,stream_walk and guide_lost,overrun fail too"
late-1,1a1495a,bench,,,,,,,,"a copy whose held stop ends only after the stop's own packets: walks fails at both grades with register 02 reads 000000d0, model 000000f0 in frame 26"
take-1,58a817f,bench,,,,,,,,"the take of the core in throughput: 412 words in 412 cycles, FIGURE pixels_per_kcycle 1000 with seeds 2 and 101 to 112 at both grades; the twelve sign-off runs pass at both"
take-2,58a817f,bench,,,,,,,,"all twelve runs with seeds 101 to 112 at both grades on the bench before 1a1495a: 287 of 288 (entries,walks seed 111 at 10 ns, settled by 1a1495a)"
take-3,58a817f,bench,,,,,,,,"copies whose matcher skips its pick in one cycle of 400, 200 and 16, seeds 2 and 101 to 112 at both grades: 997 (fails on the take alone), 992 to 997 (fails, the window overflows too), no figure (fails)"
take-4,58a817f,bench,,,,,,,,"copies that break each check of the take (seed 2, 10 ns): no guide push, a word count one edge long, a guide sink ready 2% of the time, camera 2's clock 25 ns late; each fails with its own message"
bench-8,181c9ab,bench,,,,,,,,"release 3.1's bench, the twelve sign-off runs built at -O1, six side by side: 12 of 12 at 13.333 ns (83.6 s of processor time) and at 10 ns (89.2 s); digests at 13.333 ns equal release 3.0's for five runs, and the seven that change do so from the test that the digest file names"
bench-9,181c9ab,bench,,,,,,,,"release 3.1's bench with seeds 101 to 112 for each of the twelve runs, built as sign-off builds the bench: 144 of 144 on the RTL at 13.333 ns and at 10 ns, and 144 of 144 on each of the synthesized and final netlists of layout-31 at each period, one random start per seed"
signoff-27,181c9ab,signoff,,,,,,,,"make signoff SIGNOFF_ARGS=--record with both grades side by side: the 75 MHz run was killed by the kernel for memory (python3, 12.2 GB resident) after 16 checks had passed; make signoff now runs the grades one after the other"
signoff-28,181c9ab,signoff,0.4847,0,0.1436,0,0,953245,55801,"spu100 record run (signoff-27's make signoff): SIGNOFF PASS, 29 checks, 37 minutes; bench 12 of 12, gatesim 24 of 24, coverage 99.514% / 98.179%, mutants 27 of 30 and 18 of 20 (108 caught, 109 proved equivalent), 1,000 pixels per 1,000 cycles, rtl 7 of 7, power 139.0 mW"
signoff-29,181c9ab,signoff,0.5147,0,0.1436,0,0,953245,55801,"spu record run alone after signoff-28: SIGNOFF PASS, 29 checks, 35 minutes; bench 12 of 12 (79 s), gatesim 24 of 24, coverage 99.514% / 98.344%, mutants 27 of 30 and 18 of 20, 1,000 pixels per 1,000 cycles, rtl 7 of 7 (13,781 of 13,786 registers proved), power 111.2 mW; its bench's digests pass make check-bench-digests (five runs the same, seven changed as listed)"
own-32,181c9ab,own,,,,,,,,"the own checks of signoff-27's make signoff on layout-31: check-release-layout (DEF and GDS equal to layout-31's), pins, clock report, hold buffers 0.86%, reset unknowns, memory pins (454 on 8 macros), scan shift (8 chains, 3,514 cycles, 0 wrong), clock gates, views, check-views at 10 and 13.333 ns, FIFO proof, clock report on signoff-28's parasitics (insertion 3.422 / 1.309 ns, every group within 103 ps) and the timing classes at both periods: all passed"
signoff-30,a7aab29,signoff,0.5147,0,0.1436,0,0,953245,55801,"release run, spu: make signoff SIGNOFF_ARGS=--release on a clean clone of a7aab29 with an empty HOME, layout-31 rebuilt from synthesis and equal to its checksums: SIGNOFF PASS, 30 checks, the record within tolerance"
signoff-31,a7aab29,signoff,0.4847,0,0.1436,0,0,953245,55801,"release run, spu100, after signoff-30 in the same make signoff: SIGNOFF PASS, 30 checks, the record within tolerance; bench 12 of 12, gatesim 24 of 24, coverage 99.514% / 98.179%, mutants 27 of 30 and 18 of 20, 1,000 pixels per 1,000 cycles"
own-33,a7aab29,own,,,,,,,,"the own checks of the release run's make signoff, after both grades had ended: check-release-layout (equal to layout-31), check-bench-digests on signoff-30's bench (five runs the same, seven changed as listed), pins, clock report, hold buffers 0.86%, reset unknowns, memory pins, scan shift (8 chains, 3,514 cycles, 0 wrong), clock gates, views, check-views at both periods, FIFO proof, clock report on signoff-31's parasitics and the timing classes at both periods: all passed, make exited 0"
ci-8,82d9c50,ci,,,,,,,,"make ci (.ci/run) on a clean clone with an empty HOME, after the release run: 21 steps passed in 749 s (sources 481 s, the bench's port digests and their failing case, the bench at 10 ns and the FIFO proof beside them, synthesis 11 s, placement 16 s, equivalence 17 s, early 96 s and 101 s, the own checks); mutants 27 of 30 and 18 of 20"
rebuild-4,aa15d31,rebuild,,,,,,,,"make check-release-2.1 after release 3.1's release run: release 2.1's layout-25 rebuilt from 70cd9b4 in a worktree in 3 minutes 24 seconds, final DEF and date-free GDS equal to flow/release-2.1.sha256"
