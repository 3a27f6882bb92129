==============================
C2: static IR drop at the top
==============================

Run S6 read VDD 4.29% and VSS 4.70% of static drop at the top against its
share of 2.5%, worst at the quads' centers, with the M8 and M9 straps already
at a 10 um pitch.

Drop by layer
=============

The drop along the worst path from a bump to a quad was read from the
sign-off command's ir/VSS.current.csv and ir/VDD.current.csv of run S6, with
each segment's resistance from the same database. Every node's drop is the
least sum of current times resistance from a source, and the path's total
matches the reported worst drop within 0.01 mV. The quads drew 27.9 mW each
then (the memories with 2 mW added).

.. table:: Drop along the worst path, run S6 (mV)

   ===================  ===============  ===============
   Level                VSS, u_quad0     VDD, u_quad3
   ===================  ===============  ===============
   M9                   6.74             0.00
   V8                   0.80             0.29
   M8                   4.17             0.47
   V7                   0.40             0.70
   M7                   12.26            15.37
   V6                   1.79             1.73
   M6                   3.04             7.60
   V5                   3.65             1.23
   M5 (quad pin)        0.00             2.65
   total                32.86            30.05
   ===================  ===============  ===============

M7 carried 37% of the VSS drop and 51% of the VDD drop: with one pair of
0.544 um M7 straps every 10.8 um, a quad's current ran up to 7 um along M7
and then along M6 to the quad's M5 pins. The VSS path also lost 11 mV on M9
and M8 next to its bump, where one 1.6 um M9 strap under each pad carried
the bump's whole current.

Designs
=======

Four grids were compared with OpenROAD's power-grid analysis set up outside
the repository with the sign-off command's layer resistances and the bump
pads of Section 11.2, on the S6 database, with each quad at 19.9 mW (its run
S7). On the S6 grid it read 4.25% and 4.56% at the S6 power, against
sign-off's 4.29% and 4.70%. These figures are estimates.

.. table:: Grid designs, quads at 19.9 mW (estimates)

   ======  ====================================================  ======  ======  ==============
   Design  Change                                                VDD     VSS     M7 tracks lost
                                                                                 over the quads
   ======  ====================================================  ======  ======  ==============
   S6      as built                                              3.02%   3.25%   12.4%
   D1      M6 0.544 um, an M7 pair every 5.4 um                  2.77%   2.27%   23.4%
   D2      D1, M8 and M9 pairs starting with VSS, two straps     2.19%   1.65%   23.4%
           of a pad's rail under each pad
   D3      D2 with M6 back at 0.288 um                           2.05%   1.73%   23.4%
   D4      D3 with each M7 pair over the quads' M5 pin pairs     1.73%   1.58%   24.7%
   ======  ====================================================  ======  ======  ==============

D4 puts every M5 pin of the four quads within 0.6 um of an M7 strap of its
own rail, so that its current goes almost straight down a via stack. It is
the grid of flow/dunlin_ra/pdn.tcl now. Its M6 over the quads is unchanged,
and the analysis ties each quad's current to its pins at their midpoints, so
an M6 strap must keep crossing the pins there (a comment in the grid script
says so).

Sign-off
========

.. table:: Static IR drop of the top (sign-off)

   ========  ==================  =============================================
   Rail      S6                  T3 (run I1, sign-off's ir check alone)
   ========  ==================  =============================================
   VDD       4.29%               1.75% (12.3 mV)
   VSS       4.70%               1.74% (12.2 mV)
   ========  ==================  =============================================

The sources moved with the grid: two M9 straps of each pad's rail pass
under it, 5 um either side of its center, and each takes five points along
it in the sign-off configuration. The partitions keep their own 0.25% and
0.18% (runs S4, S7), inside their 0.5%.
