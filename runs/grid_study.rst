=============================================
Grid study: static drop at the SRAM macros
=============================================

Run ``grid_study`` reads sign-off's static IR analysis of run
``full_pass_2`` again on copies of its final database, each with the supply
grid rebuilt by a candidate ``flow/pdn.tcl`` and its signal wires removed.
The analysis is sign-off's own script from that run (``ir/VSS.tcl`` and
``ir/VDD.tcl`` of its sign-off folder) with only the database path changed,
so it carries sign-off's power of every instance, its layer resistances and
its source points on the M9 straps. The rebuilt full pass 2 grid reads
exactly what sign-off read (3.49% on VSS, 1,033,349 resistors), which shows
that the copy and the script agree. Each case took about 3 minutes a net at
one thread.

1 Cause
=======

The average drop over every cell was 1.4 mV (0.2%), and the worst point was
the second channel estimate macro (``u_chest_buffer/u_second``, 8.2 mW at
sign-off's activity). The EM report's largest currents were the V5 cuts of
the one M5 VSS strap over that macro (2.3 mA each at x = 40.26 um, five of
them) and the M6 segments that carry the current to the M7 straps 1.7 um
away::

   M5,40.2600,126.8160,M6,40.2600,126.8730,2.311e-03
   M5,40.2600,116.0640,M6,40.2600,116.0730,2.285e-03
   M6,27.7600,126.8730,M6,29.4600,126.8730,2.226e-03
   M6,27.7600,126.8730,M7,27.7600,126.8730,2.079e-03

With one part of the grid made ideal at a time, the worst drop fell from
24.4 mV to 9.3 mV with M5 and V5 ideal and to 12.1 mV with M6 ideal, against
17.3 to 20.9 mV for the rails, V4, the M7 path or M8 to M9. The macro was
fed through too few points, so the fix belongs in the macro grid.

2 Cases
=======

The following table gives the worst drop of each case on VSS, and on VDD
for the case that was kept.

.. table:: Static drop of the grid cases

   ====  ================================================  ==========  ==========
   Case  Grid                                              VSS         VDD
   ====  ================================================  ==========  ==========
   base  full pass 2                                       3.49%       3.37%
   g1    M5 straps at 1.08 um over every macro             2.06%       not run
   g2    core M7 straps 0.416 um wide                      no grid     not run
   g3    g1 and core M7 straps 0.416 um wide               2.24%       not run
   g4    g1 and M7 straps at 2.16 um over every macro      1.79%       2.35%
   ====  ================================================  ==========  ==========

The first g2 and g3 tried a width of 0.48 um, which pdngen refused
(PDN-0114: M7 widths must be 0.032, 0.160, 0.288, 0.416 or 0.544 um); g2 was
not run again. The first g4 used a pitch pdngen found too small for the
spacing (PDN-0175), and the spacing was reduced to 0.792 um. Case g4 was
rebuilt from the committed ``flow/pdn.tcl`` of commit b395dc4 and read the
same figures. Its split (section 8.1 of the specification) leaves no part
above 4.1 mV of the 12.5 mV.

3 Not checked here
==================

The cases were not routed, so the new straps' cost to signal routing over
the macros and their spacing to the deck were not seen here. Both are read
in the closure run (global route usage of M5 and M7, and the ``drc``
check). The power of the closure netlist differs from that of full pass 2,
so sign-off's figure for the closure run stands apart from these.
