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
