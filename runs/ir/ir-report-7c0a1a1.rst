IR report per rail, commit 7c0a1a1
==================================

Excerpt of ``make ir-report`` (scripts/ir_report.py) on the ir results of ``signoff run --only power,ir`` (sign-off 1.6d) on the layout of commit 7c0a1a1, the first with the macros' clock gates. The drop maps are runs/ir/VDD_drop_7c0a1a1.png and runs/ir/VSS_drop_7c0a1a1.png. The report passes on both rails and rebuilds them within 3.0% of the sign-off.

::

       rail   worst mV      %   rebuilt   verdict
       ----   --------   ----   -------   -------
       VDD       20.04   2.86    -2.49%   ok
       VSS       19.88   2.84    -2.97%   ok

The sign-off's own lines::

   VDD  Worstcase IR drop: 2.00e-02 V   Percentage drop  : 2.86 %
   VSS  Worstcase IR drop: 1.99e-02 V   Percentage drop  : 2.84 %

Both rails now have their worst instance at bank 3's tag macro, at 130.4 mW. Rail VDD, the worst instance and the routes of the ten worst::

       class   path mV      %   routes mV      %   10 worst mV      %
       -----   -------   ----   ---------   ----   -----------   ----
       feed       0.00    0.0        5.04   25.7          5.25   29.4
       M7        13.31   67.9        3.43   17.5          3.82   21.4
       M6         4.54   23.2        5.65   28.8          5.32   29.8
       M5         0.80    4.1        4.39   22.4          2.02   11.3
       total     19.60  100.0       19.60  100.0         17.86  100.0

The path column of VDD follows the largest current back along one M7 strap for 10 um, so it books the feed contact under M7. The route averages split the drop much as on the layout of commit ecd79fa, with every part smaller by about the cut in power.

The sign-off's ir check passed both drops and failed only because the two IR rows were still in signoff/pending, which were then removed.
