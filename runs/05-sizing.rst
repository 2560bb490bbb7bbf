Run 05: sizing the open-write table
===================================

The requirements set the table size after the first synthesis within 32 to 72
entries to come nearest the planned 82,000 cells, and the plan caps it at 64
because one host queue's ring holds 64 descriptors (review finding R2). The first
synthesis at 64 entries gave 104,600 cells (run 01), and 108,391 after the timing
fixes of runs 01 and 03. Trial syntheses of that RTL, with the synthesis script of
the flow at 851 ps, gave:

=======  =======  =========  ========  =====================
entries  cells    registers  area um2  clock, tool estimate
=======  =======  =========  ========  =====================
64       108,391  33,538     37,804    met, 4 ps to spare
48       88,358   27,378     34,659    met, 2 ps
46       87,603   26,680     34,489    met, 3 ps
44       84,468   25,998     34,001    met, 4 ps
42       82,661   25,332     33,632    met, 4 ps
40       80,268   24,682     33,277    met, 4 ps
38       77,527   24,048     33,000    met, 2 ps
=======  =======  =========  ========  =====================

OWT_ENTRIES is set to 42, nearest 82,000. About 60% of the cells at 64 entries
are the table's: its two entry-by-entry matrices (match vectors and the age order
that finds the youngest overlap) grow with the square of the entries. Full rate
for 4 KiB writes then holds while remote acks return within 64 x 42 = 2,688 cycles
of a write's first beat; the workload run measures 1.0 beats per cycle at exactly
that ack time.
