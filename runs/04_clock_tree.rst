Clock tree at ROWS = 6
======================

Three runs of the clock-tree stage on the placement of run 03 and the flow of commit ``d70c760``, with eight
threads, a BUFx12f tree and clock wires estimated on M5. The macro clock gates
are taken off the clock before the tree is built and hung on it afterwards.

The first run hung each gate on the input net of its nearest leaf buffer and
failed in hold repair::

    [INFO CTS-0098] Clock net "clk_regs" Sinks 9391, Leaf buffers 494, Path depth 5 - 6
    [INFO RSZ-0046] Found 5148 endpoints with hold violations.
        0 |  0 |     0 | 0 | +0.0% | -154.898 | -112585.352 | gen_sum[0].u_collar.u_sram.u_macro/wdata_in[2]
    final | 15 | 10898 | 0 | +5.5% |  -10.388 |    -466.277 | gen_sum[0].u_collar.u_sram.u_macro/wdata_in[25]
    [ERROR RSZ-0060] Max buffer count reached.

At the fast corner the flops were clocked at 138 ps and the macro clock pins
at 233 to 241 ps. The RTL's ICGx1 drives the 25 fF macro clock pin with a
160 ps slew, and one gate stood 44 um from its tap, so every macro input
needed its 50 ps of hold plus about 100 ps of skew. The clock-tree script
now sizes the 22 macro gates to ICGx4 and hangs each gate on the tree level
(the input of its nearest leaf buffer or of one of the three buffers above
it) whose fast-corner arrival at the macro comes nearest the mean arrival of
the flops that launch into that macro, less 10 ps. The chosen taps lie two or
three levels above the leaves, with arrivals of 109 to 146 ps against targets
of 126 to 132 ps.

The second run met hold with 5,204 buffers. Of these, 3,626 fed scan inputs,
because 6,060 of the 9,144 scan-input pins had 10 to 20 ps of hold slack
before repair (a hop between flops of one leaf) and the margin was 15 ps.
About 1,340 fed port registers and about 230 fed macro inputs. The margin
went to 10 ps for the third run, which is kept::

    [INFO RSZ-0046] Found 1241 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2213 hold buffers.
    [INFO RSZ-0098] No setup violations found
    tns max 0.00 / wns max 0.00 / worst slack max 19.28
    worst slack min 9.11 / tns min 0.00

================ ========= ======== ========
Run              Setup     Hold     Hold buffers
================ ========= ======== ========
1, nearest leaf  not met   -10.4 ps 10,898, stopped
2, margin 15 ps  met       met      5,204
3, margin 10 ps  +19.3 ps  +9.1 ps  2,213
================ ========= ======== ========

After the third run the design holds 52,669 cells (9,144 flops), 8.2% SLVT
and 7,715 um2 of cell area. Slack figures come from the flow's own timing with
placement parasitics, not from sign-off extraction.
