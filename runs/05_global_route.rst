Global route at ROWS = 6
========================

Global routing of the third clock-tree run, with eight threads, took 399 s
and left no overflow on any layer. M7 carries only 0.43% of its resource,
which already excludes the reserved tracks::

    M2  535556 165144 30.84%  0 / 0 / 0
    M3  734308 178251 24.27%  0 / 0 / 0
    M4  563990  78606 13.94%  0 / 0 / 0
    M5  615310  35046  5.70%  0 / 0 / 0
    M6  455789  21628  4.75%  0 / 0 / 0
    M7  318040   1383  0.43%  0 / 0 / 0
    Total 3222993 480058 14.89%  0 / 0 / 0
    [INFO GRT-0018] Total wirelength: 366653 um
    [INFO ANT-0002] Found 0 net violations.

Repair after global routing fixed two setup endpoints of -4.5 ps by threshold
swaps and 258 hold endpoints with 259 buffers. The flow then reported at the
slow corner::

    tns max 0.00 / wns max 0.00 / worst slack max 10.99
    clk period_min = 898.01 fmax = 1113.57

The worst setup path ends in a PE product register (row 1, column 1), and the
worst hold (+9.2 ps at the fast corner) is the north port's capture of
``vec_data[11]``. With no overflow and setup met, detailed routing went ahead
with no change.
