run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
synth-1,uncommitted,synthesis,-1.592,-66.378,,,,330821,33572,"window loader and matcher as black boxes; script check only; ideal clocks and fan-out wires before repair; area of standard cells"
synth-2,uncommitted,synthesis,-2.651,-101.710,,,,549530,49980,"first complete synthesis with ROW_WINDOWS 16; RTL before its first commit"
synth-3,927da69,synthesis,-1.736,-185.335,,,,559144,50760,"ROW_WINDOWS 16; layout estimate +0.05 ns; equivalent to the RTL"
synth-3-w8,927da69,synthesis,-2.751,-718.371,,,,473449,44679,"ROW_WINDOWS 8 for sizing; nearest 37000 cells"
synth-3-w12,927da69,synthesis,-1.820,-165.400,,,,515054,47432,"ROW_WINDOWS 12 for sizing"
synth-3-w20,927da69,synthesis,-1.102,-43.442,,,,602125,53954,"ROW_WINDOWS 20 for sizing"
synth-3-w24,927da69,synthesis,-2.323,-173.503,,,,644412,57381,"ROW_WINDOWS 24 for sizing"
