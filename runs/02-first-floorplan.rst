Run 02: first floorplan and placement attempts
==============================================

The first floorplans stopped three times in the macro script and once in detailed
placement. Each stop had its own cause:

.. code-block:: text

   FLW-0301   SRAM instance names carry escaped brackets (g_half\[0\]) in the database
   MPL-0041   back-to-back staging pairs rounded onto the site grid overlapped by one site
   ValueError setPlacementStatus FIXED is not a status of this database; FIRM is
   [ERROR DPL-0033] detailed placement checks failed: 4368 taps fixed under a placement blockage

Fixes. The macro script matches escaped names, snaps places down with a pair pitch
of whole sites, and uses FIRM. The partial blockages over the SRAM channels held the
taps that the channels need; soft blockages then left every channel empty, so the
SRAM pin registers sat outside them. The channel blockages were removed and the
1 um macro halo kept.

Outcome. Core 197.26 x 315.63 um (1.600:1), 64% utilization at the floorplan,
11,170 taps in 4,687 row segments, 32,493 flops swapped for scan flops.
