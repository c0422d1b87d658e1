Runs 05 and 06: bank supply pins cut off
========================================

The placement report now checks both supply nets for connectivity. It stopped on the
first run: every VSS stripe of the column 0 banks was cut off, because the core grid's
M5 straps, at a 5.4 um pitch, happened to miss VSS over that column, and the banks had
no straps of their own::

    Unconnected shape on net VSS at (18.186um, 1.728um) - (26.354um, 1.824um), layer: M4.

Giving the banks their own M5 straps was not enough: with the M6 obstruction that keeps
the core grid's M6 straps off the banks still in place, the stacked vias from those M5
straps up to M8 could not be built, and all 18 banks were cut off. Fix: the grid is now
built in two passes. The first lays the core grid with M5 and M6 obstructions over the
banks; the second, after they are removed, adds two pairs of M5 straps over each bank,
joined to the bank's M4 stripes and to the M8 mesh. A full stacked via put a 1.5 um pad
on M6 under every M8 strap, which blocks 24 M6 tracks; limiting the via to one row of
cuts leaves a pad that blocks one.

=========================  ==============  ===============  ===============
figure                     run 04          run 05           run 06
=========================  ==============  ===============  ===============
grid                       core only       3 pairs, 2 rows  2 pairs, 1 row
banks reached by VDD/VSS   not all         18 / 18          18 / 18
M6 pads over banks         0               107 (0.13 um)    one track each
global route overflow      11 (run 03)     68               91
worst setup (ps)           -34.5           -33.2            -34.4
=========================  ==============  ===============  ===============

The overflow rose with the pads and the placement that went with them; run 07 took it
back down. Static IR drop over the banks is not judged before sign-off's own run.
