+test=registers
+test=resets
+test=switch
+test=frames
+test=jump
+test=stray
+test=line_row
+test=meet
+test=random +seed=1:2:3:9
+test=random +seed=29:47
+test=random +seed=52:68
+test=random +seed=33:44 +broken_percent=1
