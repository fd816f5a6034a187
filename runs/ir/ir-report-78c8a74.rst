IR report per rail, commit 78c8a74
==================================

Excerpt of ``make ir-report`` (scripts/ir_report.py) on the ir results of the second whole sign-off (runs/signoff-second.rst). The VDD drop map is runs/ir/VDD_drop_78c8a74.png. The report exits 2 because it rebuilds the VSS drop 84% below the sign-off's, so only its VDD figures stand.

::

   
       rail   worst mV      %   rebuilt   verdict
       ----   --------   ----   -------   -------
       VDD       27.85   3.98    -1.50%   OVER
       VSS       47.57   6.80   -84.00%   DISAGREES
   
   Rail VDD: OVER LIMIT
   
   Worst drop 27.85 mV (3.98 % of 0.7 V, limit 3 %) at (230.510, 102.624) um, instance g_bank\[4\].u_bank.u_tag_sram.u_macro.
   
   Rebuilt network
   
       resistors               1788589
       nodes                   1062295
       feed points             40
       largest node drop       27.47 mV
       worst instance, rebuilt 27.43 mV, -1.50 % from the sign-off value
       instances matched       604077 of 604077
       instance error          mean -0.118 mV, 99.9 % within 0.720 mV, largest 0.888 mV
       loop residual           2.18 % of the summed I*R
   
       note: 1930 via resistors could not be matched to the cuts of a via and were given one cut
   
   Drop split by layer and via
   
   The feed contact is the M7 strap from a feed point along its largest current to the first via down, and that via. The path column follows the largest current back from the worst instance (85 resistors, ending at the feed point M7 (208.848, 95.312), summed I*R 27.85 mV). The routes columns average every supply route of an instance, weighted by its current, for the worst instance and the 10 worst.
   
       class   path mV      %   routes mV      %   10 worst mV      %
       -----   -------   ----   ---------   ----   -----------   ----
       feed       8.03   29.2        6.14   22.3          6.42   26.4
       M7         5.44   19.8        7.64   27.8          5.63   23.1
       V6         0.17    0.6        0.11    0.4          0.12    0.5
       M6        10.87   39.6        8.74   31.8          7.31   30.1
       V5         0.43    1.6        0.51    1.8          0.49    2.0
       M5         1.11    4.1        3.23   11.8          3.00   12.3
       V4         0.44    1.6        0.35    1.3          0.34    1.4
       M4         0.98    3.6        0.57    2.1          0.48    2.0
       V3         0.00    0.0        0.01    0.0          0.07    0.3
       V2         0.00    0.0        0.01    0.0          0.05    0.2
       M2         0.00    0.0        0.08    0.3          0.19    0.8
       V1         0.00    0.0        0.04    0.1          0.11    0.4
