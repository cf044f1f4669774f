Grid trial on the routed block
==============================

The sign-off drop of r07 was 18.3% on VDD and 16.9% on VSS against 3%, with 236 mW and 18 feed points
a rail on the M9 straps. Because no signal uses M8 or M9, the grid of the routed database can be torn
up and built again with other strap settings (``flow/scripts/grid_trial.tcl``, with ``STRAP_WIDTH``,
``STRAP_SPACING``, ``STRAP_PITCH`` and ``STRAP_OFFSET`` for M8 and M9). With the settings of
``flow/scripts/pdn.tcl`` it rebuilt the same 106,610 shapes and the same 436 PDN-0110 warnings as the
power grid stage. The trial database, with feed points generated for it by
``scripts/power_sources.py``, then went through ``signoff run --only power,ir`` from a configuration in
the build folder that differs only in those two files.

.. list-table::
   :header-rows: 1

   * - M8 and M9 straps
     - VDD drop
     - VSS drop
     - worst place
   * - 1.6 um, 0.4 um apart, 21.6 um pitch (r07, as built)
     - 18.3% (128 mV)
     - 16.9% (118 mV)
     - staging SRAMs
   * - 2.0 um, 0.4 um apart, 5.4 um pitch (trial)
     - 4.5% (31.4 mV)
     - 5.5% (38.2 mV)
     - staging SRAMs and their clock drivers

4.0 um straps were refused, since the technology allows M8 and M9 at most 2.0 um wide (PDN-0107). With
the widest straps at four times the density, the drop is still over 3%, so the rest sits below M8: the
M7 straps (0.544 um at 10.8 um) and the M5 and M6 straps over the 16 staging macros, which draw 6 mW
each in 281 um2. Those layers carry signals, so a denser grid there needs the flow to run again from
the power grid stage. That run, and the grid settings for it, are the next work.

The trial changed nothing in the repository's flow. Its database was not routed again, checked for
DRC or signed off as a whole.
