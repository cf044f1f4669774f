r18: a clean ``make signoff`` of release 1.2, stopped by the session's end
==========================================================================

Release 1.2's figures come from r16's clean ``make signoff`` (base) and r17's ECO stage run again in
r16's build folder. To see whether a clean build of the tagged commit gives the same databases, and so
whether the ECO script's three named select cells stand in it, ``make signoff THREADS=8`` started at
22:52 on 25 December in a clean clone of ``v1.2`` (b3c48b5), with an empty build folder. It needs about
5 h 40 min, more than the session had left, so it cannot end here; what it had written by 23:30 was
compared with r16's build folder.

- Synthesis, floorplan, macros, pins, grid, scan swap and placement: the reports are equal to r16's and
  the placed database (``place.odb``) is equal byte for byte.
- Clock tree: the report is equal to r16's; the database lists the same 157,530 instances and nets, with
  the same masters and places, except that ``u_staging/_3349_`` (AO21x1) stands R0 where r16's stands MY.
- Global route (ended 23:18): worst setup -5.0 ps and hold +15.0 ps as in r16, total negative slack
  -11.4 ps (r16 -12.4), 22,860 um2 (r16 22,859), no load pin over 320 ps of slew; 1,216 hold buffers in
  the first pass (r16 1,214), and 14 more instances than r16's database in all. ``u_window/_18617_``
  (OA33x2, L), ``place9032`` (BUFx5, L) and ``place9472`` (BUFx6f, L) stand in it with r16's masters.

So the flow does not repeat r16 bit for bit from the clock tree on (a listed weakness), and the three
select cells were still there at global route; whether the closure ECO keeps their masters, and what the
ECO revision reads on such a base, is not known until a clean run ends.
