// words 0x0c3 and 0x1c3 of partition 3's low variance memory share their cells
+define+FAULT_MEMORY=u_part3.u_variance_low
+define+ALIAS_WORDS=195,451
