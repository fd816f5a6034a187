IR report per rail, commit 08eeeda
==================================

Excerpt of ``make ir-report IR_RESULTS=...`` (scripts/ir_report.py) on the ir results of a sign-off run of every check but the constraint audit (``signoff run --only ... --out build/signoff/layout-08eeeda``, sign-off 1.6d, ir 2 of 2 passed) on the layout of commit 08eeeda. The drop maps are runs/ir/VDD_drop_08eeeda.png and runs/ir/VSS_drop_08eeeda.png. The report passes on both rails and rebuilds them within 3.3% of the sign-off.

::

   
       rail   worst mV      %   rebuilt   verdict
       ----   --------   ----   -------   -------
       VDD       16.64   2.38    -1.94%   ok
       VSS       16.15   2.31    -3.21%   ok

Both rails have their worst instance at bank 3's tag macro, at (147.490, 102.624) um. The rest of the report for VDD, as written::

   Rail VDD: within limit
   
   Worst drop 16.64 mV (2.38 % of 0.7 V, limit 2.7 %) at (147.490, 102.624) um, instance g_bank\[3\].u_bank.u_tag_sram.u_macro.
   
   Rebuilt network
   
       resistors               1793768
       nodes                   1064743
       feed points             40
       largest node drop       16.45 mV
       worst instance, rebuilt 16.32 mV, -1.94 % from the sign-off value
       instances matched       628423 of 628423
       instance error          mean -0.070 mV, 99.9 % within 0.452 mV, largest 0.574 mV
       loop residual           2.01 % of the summed I*R
   
       note: 1954 via resistors could not be matched to the cuts of a via and were given one cut
   
   Drop split by layer and via
   
   The feed contact is the M7 strap from a feed point along its largest current to the first via down, and that via. The path column follows the largest current back from the worst instance (68 resistors, ending at the feed point M7 (168.912, 95.312), summed I*R 16.64 mV). The routes columns average every supply route of an instance, weighted by its current, for the worst instance and the 10 worst.
   
       class   path mV      %   routes mV      %   10 worst mV      %
       -----   -------   ----   ---------   ----   -----------   ----
       feed       0.00    0.0        4.66   28.3          4.88   32.2
       M7        10.68   65.0        4.02   24.4          3.36   22.1
       V6         0.17    1.0        0.14    0.9          0.10    0.7
       M6         4.20   25.5        5.91   35.9          4.34   28.6
       V5         0.15    0.9        0.25    1.5          0.26    1.7
       M5         0.74    4.5        1.06    6.5          1.16    7.6
       V4         0.19    1.2        0.16    1.0          0.23    1.5
