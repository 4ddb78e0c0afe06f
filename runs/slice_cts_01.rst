Slice clock tree trials
=======================

The slice's clock check failed in slice_final_03: at SS 58 clock pins over
60 ps (worst 127.5 ps at a leaf buffer's input, 82.2 ps at the drawn east
side buffer) and port registers up to 41 ps before the mean flop arrival.
These trials ran the tree stage alone on the slice's placement from the
current RTL and lane views (4 threads), and read clock slew at every clock
pin from the placement estimate at SS. On slice_final_03's own tree the same
estimate read 116.3 ps where the extracted check read 127.5, so the estimate
is about 10% low.

Tree builder settings (``TOP_CTS_ARGS``), with the new drawn trunk:

.. list-table::
   :header-rows: 1

   * - Trial
     - Added to the stock arguments
     - Worst slew (ps)
     - Pins over 60 ps
   * - A
     - nothing
     - 94.0
     - 39
   * - B
     - ``-distance_between_buffers 40``
     - 80.3
     - 25
   * - C
     - distance 30, cluster diameter 40, macro clusters of 4 within 40 um
     - 171.4
     - 208
   * - D
     - distance 25
     - 78.7
     - 7
   * - E
     - distance 40, clusters of 30 within 100 um
     - 153.5
     - 186
   * - F, G
     - distance 40 and a characterization slew limit of 50 (in s and ps)
     - 80.3
     - 25
   * - H
     - distance 20
     - 74.8
     - 13
   * - I
     - distance 15
     - 74.8
     - 7
   * - J
     - distance 20, macro clusters of 2 within 20 um
     - 66.2
     - 14
   * - K, L, M
     - distance 20 or 25 with BUFx16f and BUFx24 in the list
     - 128.0
     - 29

No setting of the builder alone met the limit: its last nets drive a dozen
leaf buffers over up to 75 um, and two clock gates hang on one long wire from
a buffer that ``-repair_clock_nets`` added. The characterization limit changed
nothing, and stronger buffers in the list made the builder form larger
clusters.

Distance 25 was kept, and the hook after the tree (flow/lib/top_clock_done.tcl)
now repairs the tree net by net. Three versions of that repair were tried:

.. list-table::
   :header-rows: 1

   * - Repair of a net over the target
     - Repairs
     - Worst slew (ps)
     - Leaf groups apart (ps)
     - Result
   * - loads split behind two new buffers
     - 27
     - 44.7
     - 61.2
     - a level more on split branches; decoder inputs 35 ps late
   * - far half to a copy of the driver at its centre
     - 51
     - 49.8
     - 33.7
     - good on the earlier lane views; on lane_final_03's views the copies
       lengthened the nets above and the repairs climbed to the trunk (60
       repairs, 150 ps apart)
   * - far half to a copy beside the driver
     - 25
     - 53.6
     - 40.6
     - kept

In every version the driver is first upsized up to BUFx24, and a single load
behind a long wire gets a buffer halfway. Leaf groups more than 18 ps before
the top registers' mean then get a delay buffer, and the partitions are
balanced to the middle of the top's leaf groups. With the kept version at the
tree stage the worst clock slew is 53.6 ps in the estimate (one net whose
halfway buffer did not help). The extracted figures are in the slice's final
run record.
