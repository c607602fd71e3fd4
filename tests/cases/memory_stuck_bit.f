// bit 13 of word 0x2a7 of partition 2's medium variance memory stuck at 1
+define+FAULT_MEMORY=u_part2.u_variance_medium
+define+STUCK_WORD=679
+define+STUCK_BIT=13
+define+STUCK_VALUE=1
