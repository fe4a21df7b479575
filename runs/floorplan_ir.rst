Static drop at the real floorplan (runs r2 and r6)
==================================================

The outline changed from 224.10 by 140.13 um to 234.36 by 146.34 um (r2) and
then to 226.53 by 141.48 um (r6) as the core was sized from the placed RTL,
which moved the bumps and the macros. ``flow/bump_sources.tcl`` was run again
on each floorplan, and the 95 feed points of r6 (47 on VDD, 48 on VSS) now
stand as the [power] sources in ``signoff/holme_ibp.toml``. ``make
ir-floorplan`` solved both rails on each floorplan, with the macros at their
real places.

Load
----

Every macro carries 4 mW. The logic estimate is 40 mW for r6 (39 mW for r2):
``report_power -corner slow`` on the placed r6 database, with an input
activity of 0.1 and ideal clocks, gave 31.7 mW for the standard cells
(13.1 mW sequential, 18.4 mW combinational, 0.16 mW clock), and a quarter is
added for the clock tree that is not built yet. No workload activity from the testbench was
available for this run. The same report gives each macro 2.57 mW from its
Liberty at 900 MHz (2.44 mW internal, 0.13 mW leakage), so the sign-off
configuration adds 1.43 mW a macro.

Result
------

The solver's lines for r6::

    Net              : VDD
    Total power      : 8.00e-02 W
    Worstcase IR drop: 1.19e-02 V
    Percentage drop  : 1.89 %
    Net              : VSS
    Worstcase IR drop: 8.87e-03 V
    Percentage drop  : 1.41 %

============  ==========  ==========  ======  ======
Floorplan     Macros      Logic       VDD     VSS
============  ==========  ==========  ======  ======
placeholder   40 mW       35 mW       1.29%   1.48%
r2            40 mW       39 mW       1.33%   1.03%
r6            40 mW       40 mW       1.89%   1.41%
============  ==========  ==========  ======  ======

Both rails are under the 2.4% that sign-off holds the measured load to, with
the M8 and M9 straps unchanged (2.0 um on a 6 um pitch). The figures are
estimates: they rest on the macro's abstract, on a uniform logic load through
the tap cells, on an activity that is not the workload's, and on the M8 and
M9 resistances set in ``flow/ir_floorplan.tcl``, which differ from the kit's
values that sign-off uses. Sign-off's own drop check and the runs at the
full-rate lookup and MBIST loads were not run.
