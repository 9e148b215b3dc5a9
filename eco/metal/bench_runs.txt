+test=registers
+test=resets
+test=switch
+test=frames
+test=jump
+test=random +seed=1
+test=random +seed=2
+test=random +seed=3
+test=random +seed=9
+test=random +seed=29
+test=random +seed=47
+test=random +seed=52
