Setup repair at placement
=========================

With ``scan_enable`` free for buffering and a single timing-driven
reweighting late in global placement (the stock two roughly double its run
time), the same RTL placed at -543.4 ps. The electrical violations fell from
10,195 to 28, but with no setup repair the placer alone could not hold the
update loop together.

Adding ``repair_timing -setup`` between ``repair_design`` and detailed
placement sized the loop's cells up, swapped some to SLVT and rebuffered the
long nets. It costs about six minutes a run.

.. list-table::
   :header-rows: 1

   * - run
     - core WNS (ps)
     - core TNS (ps)
     - failing
     - violations
     - cells
     - SLVT
   * - without setup repair
     - -543.4
     - -25,516.6
     - 276
     - 28
     - 51,382
     - 2.5%
   * - with setup repair
     - -5.7
     - -12.0
     - 6
     - 13
     - 51,672
     - 4.2%

The worst path then moved out of the loop, from ``u_lane0.u_adapt.update_end``
into the first cost stage (``u_lane0.u_cost.stage_mantissa``). Both runs used
the RTL of runs/01 with the flow settings of the time, eight threads.
