+define+ROB_TB_RTL
-f tb/bench.f
