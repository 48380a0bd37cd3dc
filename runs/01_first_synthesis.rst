First synthesis and the number of PE rows
=========================================

The full tile was synthesised with the project flow (ORFS, ASAP7 LVT, RVT
and SLVT, WC corner, 909 ps) at each legal value of ``ROWS``, from the RTL of
commit ``bdb342e`` with only the parameter changed. The counts below are the
figures ``synth_cells`` and ``logic_cells`` of the sign-off command's ``size``
check on each netlist.

====== =========== =========== =========
ROWS   synth_cells logic_cells registers
====== =========== =========== =========
8      58,926      54,977      10,534
7      54,741      not run     9,762
6      49,948      46,417      8,924
====== =========== =========== =========

The plan sets ``ROWS`` once, after the first synthesis, to the value whose
cell count lies nearest 50,000. With every cell counted that is ``ROWS`` = 6
(49,948 cells), so the RTL default became 6 in commit ``91cd1a7``. The tile
then has 12 weight macros, 4 vector macros and 3 running-sum macros, and a
block carries six output rows.

The yosys statistics of the ``ROWS`` = 8 netlist, for reference::

    58950  1.6E+04 cells
    10534 3.07E+03   DFFHQNx1_ASAP7_75t_L
       28    7.348   ICGx1_ASAP7_75t_R

Not done here: the ``ROWS`` = 7 netlist was not given to the ``size`` check,
so its logic-cell count is missing.
