IR report per rail, commit ecd79fa
==================================

Excerpt of ``make ir-report`` (scripts/ir_report.py) on the ir results of the third whole sign-off (runs/signoff-third.rst), run in the clean checkout of commit 2b3af5b that built the layout of commit ecd79fa. The drop maps are runs/ir/VDD_drop_ecd79fa.png and runs/ir/VSS_drop_ecd79fa.png. The report exits 1 because both rails are over the 3% limit. It rebuilds both rails within 3.3% of the sign-off.

::

       rail   worst mV      %   rebuilt   verdict
       ----   --------   ----   -------   -------
       VDD       27.54   3.93    -1.55%   OVER
       VSS       27.26   3.89    -3.25%   OVER
   

Rail VDD, the worst instance (bank 4's tag macro) and its path from the feed point at M7 (208.848, 95.312)::

       class   path mV      %   routes mV      %   10 worst mV      %
       -----   -------   ----   ---------   ----   -----------   ----
       feed       7.95   29.3        5.94   21.9          6.47   26.8
       M7         6.55   24.1        7.57   27.9          5.39   22.3
       V6         0.20    0.8        0.11    0.4          0.12    0.5
       M6         9.54   35.2        8.27   30.5          7.09   29.4
       V5         0.43    1.6        0.51    1.9          0.50    2.1
       M5         1.31    4.8        3.73   13.7          2.79   11.6
       V4         0.39    1.4        0.29    1.1          0.30    1.3
       M4         0.77    2.8        0.48    1.8          0.45    1.9
       V3         0.00    0.0        0.02    0.1          0.06    0.3
       V2         0.00    0.0        0.01    0.0          0.04    0.2
       M2         0.00    0.0        0.10    0.4          0.50    2.1
       V1         0.00    0.0        0.05    0.2          0.16    0.7
       M1         0.00    0.0        0.06    0.2          0.24    1.0
       total     27.15  100.0       27.15  100.0         24.12  100.0

       class     from x     from y       to x       to y      mV   drop mV
       -----   --------   --------   --------   --------   -----   -------
       feed     208.848     95.271    208.848     95.312    7.95      7.95
       M6       208.848     95.312    207.696     95.312    2.16     10.10
       V6       207.696     95.312    207.696     95.271    0.18     10.28
       M7       207.696     95.271    207.696    105.296    6.55     16.83
       V6       207.696    105.296    207.696    105.296    0.02     16.85
       M6       207.696    105.296    228.048    105.296    7.39     24.24
       V5       228.048    105.296    228.202    105.312    0.43     24.68
       M5       228.202    105.312    228.202    107.616    1.31     25.99
       V4       228.202    107.616    228.202    107.616    0.39     26.38
       M4       228.202    107.616    230.362    107.616    0.77     27.15
   

       rank   drop mV      %   rebuilt mV          x          y   instance
       ----   -------   ----   ----------   --------   --------   --------
          1     27.54   3.93        27.11    230.510    102.624   g_bank\[4\].u_bank.u_tag_sram.u_macro
          2     27.48   3.93        26.70    147.490    102.624   g_bank\[3\].u_bank.u_tag_sram.u_macro
          3     26.29   3.76        26.09    240.910    102.624   g_bank\[5\].u_bank.u_tag_sram.u_macro
          4     26.21   3.74        25.67    137.090    102.624   g_bank\[2\].u_bank.u_tag_sram.u_macro
          5     23.91   3.42        23.72    323.930    102.624   g_bank\[6\].u_bank.u_tag_sram.u_macro
          6     23.46   3.35        23.16    334.330    102.624   g_bank\[7\].u_bank.u_tag_sram.u_macro
          7     23.40   3.34        22.70     54.070    102.624   g_bank\[1\].u_bank.u_tag_sram.u_macro
          8     23.15   3.31        22.43     43.670    102.624   g_bank\[0\].u_bank.u_tag_sram.u_macro
          9     21.73   3.10        21.63    153.306    105.030   clkbuf_leaf_34_clk_core_tap_3
         10     21.72   3.10        21.72    152.982    105.030   _126460_

Rail VSS, the same instance, from the feed point at M7 (209.168, 94.672)::

       class   path mV      %   routes mV      %   10 worst mV      %
       -----   -------   ----   ---------   ----   -----------   ----
       feed       7.94   30.1        6.80   25.8          6.68   28.1
       M7         0.00    0.0        4.52   17.1          3.71   15.6
       V6         0.00    0.0        0.04    0.2          0.06    0.2
       M6         9.76   37.0        6.24   23.6          7.07   29.7
       V5         1.04    3.9        0.89    3.4          0.59    2.5
       M5         6.04   22.9        5.48   20.8          4.04   17.0
       V4         0.39    1.5        0.37    1.4          0.30    1.2
       M4         1.24    4.7        0.82    3.1          0.72    3.0
       V3         0.00    0.0        0.09    0.3          0.03    0.1
       V2         0.00    0.0        0.06    0.2          0.02    0.1
       M2         0.00    0.0        0.49    1.9          0.30    1.2
       V1         0.00    0.0        0.31    1.2          0.12    0.5
       M1         0.00    0.0        0.29    1.1          0.15    0.6
       total     26.40  100.0       26.40  100.0         23.77  100.0
