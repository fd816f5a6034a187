IR report per rail, commit e954764
==================================

Excerpt of ``make ir-report`` (scripts/ir_report.py) on the ir results of the whole sign-off (``make signoff SIGNOFF_FLAGS=--record``, sign-off 1.6d) on the layout of commit e954764. The drop maps are runs/ir/VDD_drop_e954764.png and runs/ir/VSS_drop_e954764.png. The report passes on both rails and rebuilds them within 3.6% of the sign-off.

::

       rail   worst mV      %   rebuilt   verdict
       ----   --------   ----   -------   -------
       VDD       16.73   2.39    -1.10%   ok
       VSS       16.20   2.31    -3.60%   ok

The sign-off's own lines::

   VDD  Worstcase IR drop: 1.67e-02 V   Percentage drop  : 2.39 %
   VSS  Worstcase IR drop: 1.62e-02 V   Percentage drop  : 2.31 %

Both rails have their worst instance at bank 4's tag macro, at (230.510, 102.624) um. The rest of the report, as written::

   Rail VDD: within limit
   
   Worst drop 16.73 mV (2.39 % of 0.7 V, limit 2.7 %) at (230.510, 102.624) um, instance g_bank\[4\].u_bank.u_tag_sram.u_macro.
   
   Rebuilt network
   
       resistors               1794509
       nodes                   1064594
       feed points             40
       largest node drop       16.61 mV
       worst instance, rebuilt 16.54 mV, -1.10 % from the sign-off value
       instances matched       618918 of 618918
       instance error          mean -0.070 mV, 99.9 % within 0.451 mV, largest 0.511 mV
       loop residual           2.05 % of the summed I*R
   
       note: 1954 via resistors could not be matched to the cuts of a via and were given one cut
   
   Drop split by layer and via
   
   The feed contact is the M7 strap from a feed point along its largest current to the first via down, and that via. The path column follows the largest current back from the worst instance (67 resistors, ending at the feed point M7 (208.848, 95.312), summed I*R 16.73 mV). The routes columns average every supply route of an instance, weighted by its current, for the worst instance and the 10 worst.
   
       class   path mV      %   routes mV      %   10 worst mV      %
       -----   -------   ----   ---------   ----   -----------   ----
       feed       0.00    0.0        5.06   30.5          4.58   30.3
       M7        10.73   64.6        3.47   20.9          3.19   21.2
       V6         0.17    1.0        0.13    0.8          0.09    0.6
       M6         4.22   25.4        5.74   34.6          4.52   29.9
       V5         0.15    0.9        0.32    1.9          0.31    2.1
       M5         0.75    4.5        1.30    7.8          1.76   11.6
       V4         0.19    1.2        0.15    0.9          0.18    1.2
       M4         0.39    2.4        0.25    1.5          0.26    1.8
       V3         0.00    0.0        0.02    0.1          0.03    0.2
       V2         0.00    0.0        0.01    0.1          0.02    0.1
       M2         0.00    0.0        0.08    0.5          0.07    0.5
       V1         0.00    0.0        0.04    0.3          0.03    0.2
       M1         0.00    0.0        0.05    0.3          0.04    0.3
       total     16.61  100.0       16.61  100.0         15.10  100.0
   
   The path from the feed point to the worst instance:
   
       class     from x     from y       to x       to y      mV   drop mV
       -----   --------   --------   --------   --------   -----   -------
       M7       208.848     95.271    208.848    100.304   10.73     10.73
       V6       208.848    100.304    208.848    100.304    0.17     10.90
       M6       208.848    100.304    228.048    100.304    4.22     15.12
       V5       228.048    100.304    228.173    100.205    0.15     15.27
       M5       228.173    100.205    228.202     97.632    0.75     16.02
       V4       228.202     97.632    228.202     97.632    0.19     16.22
       M4       228.202     97.632    230.362     97.632    0.39     16.61
   
   Top 20 instances by drop
   
       rank   drop mV      %   rebuilt mV          x          y   instance
       ----   -------   ----   ----------   --------   --------   --------
          1     16.73   2.39        16.54    230.510    102.624   g_bank\[4\].u_bank.u_tag_sram.u_macro
          2     16.66   2.38        16.33    147.490    102.624   g_bank\[3\].u_bank.u_tag_sram.u_macro
          3     16.27   2.32        16.18    240.910    102.624   g_bank\[5\].u_bank.u_tag_sram.u_macro
          4     16.10   2.30        15.93    137.090    102.624   g_bank\[2\].u_bank.u_tag_sram.u_macro
          5     15.22   2.17        15.08    323.930    102.624   g_bank\[6\].u_bank.u_tag_sram.u_macro
          6     15.02   2.15        14.82    334.330    102.624   g_bank\[7\].u_bank.u_tag_sram.u_macro
          7     14.42   2.06        13.99     54.070    102.624   g_bank\[1\].u_bank.u_tag_sram.u_macro
          8     14.16   2.02        13.73     43.670    102.624   g_bank\[0\].u_bank.u_tag_sram.u_macro
          9     14.10   2.01        13.92    153.144    106.650   clkbuf_0__042247_
         10     14.10   2.01        13.87    153.306    106.650   clockgate$_1678
         11     14.09   2.01        13.91    152.766    106.650   PHY_EDGE_ROW_386_8_Left_3214
         12     14.09   2.01        13.91    152.766    106.650   PHY_EDGE_ROW_387_8_Left_3215
         13     14.03   2.00        14.03    225.234    102.870   PHY_EDGE_ROW_372_10_Right_3374
         14     14.03   2.00        14.03    225.234    102.870   PHY_EDGE_ROW_373_10_Right_3375
         15     14.03   2.00        14.03    225.234    103.950   PHY_EDGE_ROW_376_10_Right_3378
         16     14.03   2.00        14.03    225.234    103.950   PHY_EDGE_ROW_377_10_Right_3379
