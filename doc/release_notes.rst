Release notes
=============

Release 1.3
-----------

Release 1.3 is a functional ECO on release 1.2. It adds the completed-job
count ``JOBS_DONE`` and mends the queued job that never ended (design review
E9): a job whose last vector beat is framed in the cycle in which it moves
to the running slot now ends. The RTL is release 1.2's with the patches in
``eco/``, which ``make eco-source`` applies to a copy in the level's build
folder. ``make eco`` maps the patch onto release 1.2's routed database,
places the new cells on free sites, hangs the new flops on existing clock
leaves, routes the changed nets again and writes the GDS, SPEF and views.
The static drop is now held at SS, 0.63 V: the tile's share is 10.5 mV of
the 18.9 mV that the requirements allow (*Integration of the spmv_tile*,
Power).

Release 1.3 is commit ``1eb37a1``. The ECO builds are run 29 (six rows) and
run 30 (eight rows), on the release 1.2 databases that run 27 rebuilt, with
the ECO scripts and patches of ``6601d5b``, which are the same at
``1eb37a1``. Their sign-offs ran at ``8a2e6b8`` and ``a895f2a``, each
SIGNOFF PASS with 30 checks, and again with the release bars at ``1eb37a1``,
each SIGNOFF PASS with 31 checks, ``record`` included; all ten own steps on
each ECO database passed (*Release 1.3 ECO at six rows* and *at eight rows*
among the run records).
Release 1.3 has not been built by one ``make signoff`` from a clean checkout.

================================ ==================== ====================
Figure                           Six rows, run 29     Eight rows, run 30
================================ ==================== ====================
Setup slack at SS                +51.3 ps             +25.2 ps
Hold slack at FF                 +7.3 ps              +6.5 ps
Power at the workload, SS        83.80 mW             101.62 mW
Drop at the workload, SS         7.05 mV (1.12%)      7.13 mV (1.13%)
Worst drop under BIST, SS        10.47 mV (group 1)   10.15 mV (group 1)
Cells added, moved               186, 0               186, 0
Nets rerouted                    377                  381
================================ ==================== ====================

The LEF and pin table of the six-row views, and the pin table of the
eight-row ones, are release 1.2's files; the eight-row LEF gains three M7
obstruction rectangles for the ECO's wires. The text views are committed
under ``views/eco/`` and ``views/eco/spmv_tile_rows8/``.

The checksums of the six-row views of run 29 (``build/eco/handoff/spmv_tile.sha256``):

================================ ================================================================
View                             SHA-256
================================ ================================================================
spmv_tile.gds                    fc6124c1d96cf027aac416c9b761f5018c97b5937a61d2721b3094b759289dfd
spmv_tile.v                      fb84d6a7cc7ba7bc8be75bf3bcb14a8d4ad67cae78444ad6dd3c3b816716b14a
spmv_tile.spef                   a79c9bc20565af57c68fd6469a36d83654cb59c27a8b31a5c3b672ec3bc77853
spmv_tile.lef                    739eefc253729fa30d28d4a8b51acd5c262f9dfdb2c5df08b452856d024cc66e
spmv_tile.pins.csv               35116609c332ccf1dea592ccbba33efa1810c4ea062103f4a3057d816671f93f
spmv_tile.func.sdc               cb63f9ffd80725a62c84ee0d211b4d3b86f6676d41c5e4375c62ee25c90edb5e
spmv_tile.func.slow.lib          4d3c82e9b991717e4ad95c8924dd51376b54ee794eabfa97c3fc75c75a4db4a2
spmv_tile.func.slow.early.lib    2aa46a0b975b51f6a143918accdbac68d42fb0bd0ce9d4c6ebeddda3cf6b7973
spmv_tile.func.fast.lib          dd5751752cf587a294843bd2271262ed8013d2d9d6d52cb55c74941814418958
spmv_tile.func.fast.early.lib    2b7fbfe8eaf595cbcbb3b01760ca2e8f2d4d42342eb105625d19acb265471c30
spmv_tile.shift.sdc              544650c7cbbdf6abf3fe145b64a597e4c2aea900827d6950962f796faa2a739e
spmv_tile.shift.slow.lib         f952938156e793c6b689b9a80b8cf7e321d15c64fbb5c41e28e6b8016587b64f
spmv_tile.shift.slow.early.lib   641fb90b230dff5b07abb37b5e245a6be15effb01fd13e27ff107b98d2441978
spmv_tile.shift.fast.lib         f5409f5a6bc93ffe29491fc5a9570bf81a80f43c54b863028d9926504f522a4b
spmv_tile.shift.fast.early.lib   be5acb8b37c749905963ca3fda188d6c275a18e90dc854e664d30fd3508adb02
spmv_tile.bist.sdc               2e3944660751265108df50362f94d18e4ee580c3d9b9442b367e1c6e58bf834b
spmv_tile.bist.slow.lib          b69f91021ee1e1c2e0197ec6f819b7fa34e11343727dde7fccaf1c1aca536962
spmv_tile.bist.slow.early.lib    ed4add44710a49904b832e7606b58f627a709f3ba44da042918df3af9ea88024
spmv_tile.bist.fast.lib          32e391e1b7af32eeca91f0e730c258ee1ce31690e57cd72e195e9e9a8782cd2c
spmv_tile.bist.fast.early.lib    0564b2a4ea4c3eadde8e2035dcf278c049ed6a7f4c422af5cd2c31cd7fc9baf2
spmv_tile.capture.sdc            fb516ac3e789b0b855942975fb1324f3373aac7a56defaea95d2e61279a3f5b8
spmv_tile.capture.slow.lib       750648ba54c04f621db4354e740d6b3cc5553753a051c1b412368164587c0b5f
spmv_tile.capture.slow.early.lib eedbc7ed0733e2123ddb14409b3e1abfca278c794619a8b7fc9978ecaae73155
spmv_tile.capture.fast.lib       3db53f209e428bfc7135cec0feebb414957bd4ab1d8b068dcbf87f7b780d5d88
spmv_tile.capture.fast.early.lib 06e52ab428ab97316c1daf646d843a3e30ad7259a8e5ee80773335f10adfdbf4
================================ ================================================================

The checksums of the eight-row views of run 30 (``build/spmv_tile_rows8/eco/handoff/spmv_tile.sha256``):

================================ ================================================================
View                             SHA-256
================================ ================================================================
spmv_tile.gds                    61910a09315029654a188656e5cf2a9a10116c660c6fe37b05779752c3b1ee98
spmv_tile.v                      41d5fdd581862ec384ee55a9f501089cc10f6c791c6baad580fbe6ef4e85e3cf
spmv_tile.spef                   2aaac4921735bb0f3dc92414e5402f02ea4c60193a85f4087a822bf1c799dc2e
spmv_tile.lef                    50987eae57b154ab8c760fda8472360c80b22a5c71fb1e8e9b3ca5a582130465
spmv_tile.pins.csv               2c634363bdaa86a7bac0cf2ee7c4e3261979ba784e5725e084074292331bdaf4
spmv_tile.func.sdc               197de4e87500682117ac774643fd33e33594711502a7f02128c80689b5f5d1d6
spmv_tile.func.slow.lib          7a387188adeb2c24af460a42420b85869b75f31a82a09fae7367d756cfbb1381
spmv_tile.func.slow.early.lib    74f17301b7b8cd4d6975f1a3bffab7ba3c21dd78c9fe86bbabcb56906c716fe6
spmv_tile.func.fast.lib          b5b26eca9e2781bd325d40bebb1302cc67c11cbcd8c221d8b5979a7025b029e3
spmv_tile.func.fast.early.lib    07f67e454271d9625a543e7a5df6593e083f3123d21fc705d9daaeb3776fa362
spmv_tile.shift.sdc              c1f176857c62f95fbcf0b655a3d1691f787db08a01385d10c59fec19c631e3df
spmv_tile.shift.slow.lib         5bc9a411683c141598d77eedfec2a96c2a4330139402d0cb4d4aa4a928f9a1ca
spmv_tile.shift.slow.early.lib   778a2a60402634664ab5cd36f9b3d46a48f4f164d7fd6f9949968f7888f43b3c
spmv_tile.shift.fast.lib         39172f1f2953b139182c3bbc9a4507b07db6172e57b18a0f31c266732c4a68ff
spmv_tile.shift.fast.early.lib   96848c4c00881f948fafb0e477ac70340682e929a0eb64b505ad60830fe4ecc0
spmv_tile.bist.sdc               8a7e1029f36b3e2750db33beeb5b57ac0001ea8d4cb1f2112971bd0b3f08f4fd
spmv_tile.bist.slow.lib          b2197890202d03b7e73979a14be66ccb2492baa2d5f26f3b0e21229f74847626
spmv_tile.bist.slow.early.lib    bcb55078f903f16dcf566c32fee432857825d8d77310a01d8a15bb33b7a0929d
spmv_tile.bist.fast.lib          ee1d23cb0c43c4fb594ddfc46c6b1d38b73ce414f9b8e6242ad6e323bbcacf3f
spmv_tile.bist.fast.early.lib    7e71ceb313dcdbddbfc1a331737fdd0bfc9ed74a2b62fb2d4d94b5f7028c384f
spmv_tile.capture.sdc            65a47f8c9a22da98a85b4d8d58d09affbc1dd3386807f1a2e3a3badc34af1c1c
spmv_tile.capture.slow.lib       6bf5ec3f126aeaf62be8e7d29e652deb58b014f494091faeaffb2bad98fd8efe
spmv_tile.capture.slow.early.lib bc4f628e64ac9df41e5ecb6e67d515d307f91c12eb7e545894a14bdd893ba522
spmv_tile.capture.fast.lib       1d6d9f6aa965e91d5a7978210258d01547d8ca5bb20fbd76ca9533fa30a268ce
spmv_tile.capture.fast.early.lib 5138be27d0f9bd1a3a5c8227ff4fef77123b1858df62becf946b2dc7aa3dc207
================================ ================================================================

Open items of release 1.3: it has not been built by one ``make signoff``
from a clean checkout, and the eight-row clean run of release 1.2 is still
to run. At SS the six-row tile meets its 10.5 mV share of the drop by
0.03 mV with BIST group 1 under test, and no chip grid has been drawn to the
8.4 mV left to it. The rest are release 1.2's.

Release 1.2
-----------

Release 1.2 gives both levels a power grid designed for memory BIST. The M7
strap pairs come every 42 tracks in place of 84, and each running-sum macro
has a second M5 pair, so that the static drop with any BIST group under test
stays within the tile's 10.5 mV on each rail. ``make ir-bist`` measures it on
the routed database with sign-off's workload power, as a step of
``make signoff``. The view model check now counts each port budget from
the register that sign-off counted it from. The six-row views agree with
flat sign-off within 0.12 ps at every port (run 25), and
``make views-model-check`` refuses a view that is more than 0.5 ps off, in
either direction. The ECO stage restarts
when the router finds a pin without access point.

Release 1.2 is commit ``56d2d10``. At six rows it was built from a clean
checkout of that commit by ``make signoff`` with ``SIGNOFF_FLAGS=--release``
(run 25, *Release 1.2 from one clean checkout* among the run records). It
gave SIGNOFF PASS (30 checks, ``rebuilt`` and ``record`` included), passed
all 16 own steps and rebuilt run 20's database and views byte for byte, so
the six-row checksums below hold for run 25 as well. The clean eight-row run
of ``56d2d10`` (run 24) was killed for want of memory in its ECO stage and
is still to be repeated, so the eight-row figures and checksums are run
19's (*Release 1.2, power grid for memory BIST*).

At six rows setup is +50.5 ps at SS, hold +7.7 ps at FF, 88.35 mW, a
functional drop of 7.09 mV and 9.43 mV with group 1 under BIST. At eight rows
setup is +25.3 ps, hold +8.7 ps after the ECO stage added 19 cells,
106.98 mW, and 9.15 mV with the worst BIST group (group 1 on VSS).

The checksums of the six-row views of run 20 (``build/handoff``):

================================ ================================================================
View                             SHA-256
================================ ================================================================
spmv_tile.gds                    589fc8074a9147c05b87dbec51779a8a83eb8b7d2f54e6bcf5b898b0d9cc4a75
spmv_tile.v                      f4a05620b7d9af099db8007f25545087c781624d4a8383627f22db02cc7cdf48
spmv_tile.spef                   16d1ab483f470bd2222c1cb6a4d3eefd14052d41d63fddfe3a7a9968852b3ec4
spmv_tile.lef                    739eefc253729fa30d28d4a8b51acd5c262f9dfdb2c5df08b452856d024cc66e
spmv_tile.pins.csv               35116609c332ccf1dea592ccbba33efa1810c4ea062103f4a3057d816671f93f
spmv_tile.func.sdc               dc2bbaa99357f42af8d5f18b01dddb1c8bc312b8d26669398b3e4cd9326a8e1c
spmv_tile.func.slow.lib          bc761c2f3866522866f79b019bee1316d198956bed118ab2ebdea9c2ed2e4a5f
spmv_tile.func.slow.early.lib    1bb21285d82a9175a6a9db425e6260976f742f8e159184ca13d438b7bdf78eb4
spmv_tile.func.fast.lib          457d0a14cde927aa10ff582c23f4c08b98ee0a1c2df7559fd52b80723e5f1a1f
spmv_tile.func.fast.early.lib    f4032dcc2953b7d21db56da814b579a14e7f7de31273d01e836a82b2f4a413a1
spmv_tile.shift.sdc              af626c3087236b2cfa788c0037301c8b6bc87bdb949829ee3cc715751ee6f4f5
spmv_tile.shift.slow.lib         3ff507c091ca388cb57cd6d99139072f8e0a92a277b27defad87b1f3511c1566
spmv_tile.shift.slow.early.lib   67d5c95168df894279c6403bad88002dbd917f90f260f6690900d61e825a07ab
spmv_tile.shift.fast.lib         a8389e6673a88c607501ce961cb1e96b1b6bda85b8a8caacaa1c6e63d3e3de31
spmv_tile.shift.fast.early.lib   2e2eef36af800e71c2172f200eab7e1c7620683a200a2d2b9c11d54a7a5cda90
spmv_tile.bist.sdc               673a6a9570c78e90f036e37363c38087254e9981de034190687c658b8c02b8bd
spmv_tile.bist.slow.lib          38c68d174eb6732cad719147925227b9bf41b3230901267035ebfd4cd9f2abc5
spmv_tile.bist.slow.early.lib    7191797efff7f508880dcc7f6b4f9fb399ad9e33301ffaa10129e27e8d60d959
spmv_tile.bist.fast.lib          564e6e42c301a181306c6c638bfc5d112d7fd98f21d9a87fa9e0e790ba532071
spmv_tile.bist.fast.early.lib    9ef64d78e523e98e430f8bfefead747e10e267562c6c6f428beb7a699d2b534b
spmv_tile.capture.sdc            903c49d0ce9bc877fdc892d08a73ebbf7c2c5e99f0844d00dfa58a6a7bdb2a20
spmv_tile.capture.slow.lib       f12aee90c225ae14f245936eddd430b59cf3cc1b0757d6ef71212da2e891a5e1
spmv_tile.capture.slow.early.lib 418a44515e4f7a8252df5d73626dec418d5f9ee02473abfb1aafb0ad6c348926
spmv_tile.capture.fast.lib       bb452a0f0aff1054a82336b3f6edba4cec6881c927540009f0670b01dd5a7ede
spmv_tile.capture.fast.early.lib e70391a94e27d1202e1bd678d05df759fc6e05dfcd8d63184ed8ab0fc3d36868
================================ ================================================================

The checksums of the eight-row views of run 19 (``build/spmv_tile_rows8/handoff``):

================================ ================================================================
View                             SHA-256
================================ ================================================================
spmv_tile.gds                    b9a3ae5a3360a95a266884a4f4726807bf88875a969fedb2c5dede64902e5755
spmv_tile.v                      9594433d9ae40ef73762efd13f2ef84946290ddb51a3698dd35df3cba586155a
spmv_tile.spef                   30c41fceb6957f9ba52643058486a82e7a80002a67af8dc8a72c00d9acfc2665
spmv_tile.lef                    f71182125037086dd1dab6f9d34f93633bf1dac91d18aa8ae084b8a52e99cebe
spmv_tile.pins.csv               2c634363bdaa86a7bac0cf2ee7c4e3261979ba784e5725e084074292331bdaf4
spmv_tile.func.sdc               a06c599bfa000bc23173b3b80a1101faaff971d731b7e3347d2cf77d4c4303b9
spmv_tile.func.slow.lib          d1086e0051faaea25495c05bfc28b383e28c60e1b9c696c569118c899add2ce3
spmv_tile.func.slow.early.lib    2748091f857fa0c1edb8bf7ade0dcd90b4c518b5088ef268fb647933c88c7f63
spmv_tile.func.fast.lib          23db1cfc3d2428a72455401c7f1c6f87b060eeb6ed60a303e215798652cd84f3
spmv_tile.func.fast.early.lib    f4cd2ae43adf8e9893729a18adbe586c338c9841bb02440622b133c7a153ecbc
spmv_tile.shift.sdc              3e20b49d5d7f7e576e35d34e4803bb5b764e7607059c1486243ce33374680809
spmv_tile.shift.slow.lib         85895e6604966890b06188d5764211242dabfd57ec1d9a6e91936523f802210b
spmv_tile.shift.slow.early.lib   f29f858cc3e15133468892de99f70885f29f3cef5c6bc7c1a1d1d0168ec9a7b4
spmv_tile.shift.fast.lib         81dbd3ca60bbdf9c4047c1686e16c62aab017ba22181e9f3afd657b51bb4620b
spmv_tile.shift.fast.early.lib   5fd4fcdc7a41672370db282b2a9c27e4bd61f4f3d4271176a9ac6ce7a9627e9d
spmv_tile.bist.sdc               2500edd10a6f874facf931f268eb934fa9d66ba2ea65bddf81180d08ebc3a3ff
spmv_tile.bist.slow.lib          67268e0fc00d04a7d631168282995675390e521d67cef4f9522bc55e149e3ccd
spmv_tile.bist.slow.early.lib    5c0bef53173c8d37b5b46f5fdde91d78746d37edaf5e21c106caf040e327f19c
spmv_tile.bist.fast.lib          c27f3364486485be4706fae9ed1f8ae58466c500066ebd396d8fa27f21423fe5
spmv_tile.bist.fast.early.lib    fdda86f1663fc6f6db13555352679cf7c8ddeef38b7384b638624a6b93c91282
spmv_tile.capture.sdc            277232ea902b69ea7a79800486c360fc4b23b691720142fe5426fc1bc6f4ac14
spmv_tile.capture.slow.lib       f30a907ad460bdb8d65cf5e3373991ee2541caf5064eb15e5f19a3c4d2a83cc7
spmv_tile.capture.slow.early.lib 3011c91a476feb437f91852bef46c1ddd8b822996c1b956fe924c7ecbff179ae
spmv_tile.capture.fast.lib       03d9b2ec8747f83361fd6a8ec2a3552d0bd2e01d1401bc5c786c9206ddd58362
spmv_tile.capture.fast.early.lib cdc0fca5dbb422faffe434cae2d8aea5a1cc32fab02ff9f91faeaeace905ed0f
================================ ================================================================

Open items of release 1.2: the clean run of ``56d2d10`` at eight rows, whose
views have not yet passed the model check in a run whose record stands. The
eight-row drop with release 1.1's grid is known only from the placed
database. The SDC files name one reference register for both corners, so
read with the hand-off netlist their hold budgets can differ from sign-off's
by up to 1.86 ps (eight rows, ``shift`` and ``capture`` at FF). The rest are
release 1.1's.

Release 1.1
-----------

Release 1.1 adds the eight-row level ``spmv_tile_rows8`` (``ROWS`` = 8, 24
macros, die 210.432 x 162.810 um). Its figures come from run 17, a whole
``make signoff LEVEL=spmv_tile_rows8 NUM_CORES=8`` from a clean checkout of
commit ``7641e91``. Every own step passed, and ``signoff run --release`` on
its database gave SIGNOFF PASS with 30 checks once the run's views were
committed (``dab8c36``). The release also brings the ECO stage, GDS and SPEF
without build dates, timing views with the derates in their arcs and early
views for hold, checked against flat sign-off, the tile-to-tile hold budgets,
and a bench whose inputs change after the clock edge.

The checksums of the eight-row views of run 17 (``build/spmv_tile_rows8/handoff``):

================================ ================================================================
View                             SHA-256
================================ ================================================================
spmv_tile.gds                    bbb666a89219604e008b6634f39d3df4e850b1bf8090af65d29c8e260a69f392
spmv_tile.v                      602d614165e08fba14f74aa5a3d88565527d4da00af715b401a2c7ac3a8d4a8a
spmv_tile.spef                   e53f7c0027e785d72347f964f3148e4d71df321650bdd18da2bd13a98116c500
spmv_tile.lef                    c9e269ddd2180f7f65c330d3f53d9f5bc796319765c0c7cec217b8b7368c9b0e
spmv_tile.pins.csv               2c634363bdaa86a7bac0cf2ee7c4e3261979ba784e5725e084074292331bdaf4
spmv_tile.func.sdc               02aac0cc5673e0fe3ed4d94e9b947ee9c565a667f38532a5a5b22e1065d76687
spmv_tile.func.slow.lib          97b54cf9da17fc63e31f953334492b2a66e8faf48374cd769a0afde9a3bc17b7
spmv_tile.func.slow.early.lib    3e0dda3ad8a284565acacbb80c7427fb7c3ef44bca43e097038f19bf5e94a7ea
spmv_tile.func.fast.lib          59c198c7ad872dd56ecfc07a2db59e75ec365fcccda61920b70132b364e95268
spmv_tile.func.fast.early.lib    a39c792d8629a3d902e66f106821ad0663315c5b13a1ece24bc1ca9c1edef0ec
spmv_tile.shift.sdc              6401e52075a0af0faf231779970d484effb878c99872920a3a9933bc5940f121
spmv_tile.shift.slow.lib         125eaeeb28943c1ced0e58828327f10259b644137fd50821cc005467cf6f42dc
spmv_tile.shift.slow.early.lib   851b6dc8d005cecd34341feea55aaa4a1449d768c7fed2be9493a8512608c387
spmv_tile.shift.fast.lib         7aed2d79856b0e777cdd4c350013783678be9e422f5746b364124019522e1df1
spmv_tile.shift.fast.early.lib   531cfcade6bd99ca2040fc3d6c1807a61f9d3ca78436156d214f3901987e4be2
spmv_tile.bist.sdc               aa8132a72f48acd77f2d9203ed55357bc190e9ac44f50de1aca22e89f068a9be
spmv_tile.bist.slow.lib          20bc67d26f65efb51fbe237d53c68c4046d116106d87e05ef488a3dbf89cf1e3
spmv_tile.bist.slow.early.lib    c06701f018fcec4dee76d4e997444c9295f0d8f01734f6c4052df3757c1fe2dc
spmv_tile.bist.fast.lib          f884ab3b4667a9a9a72f16d962b752b263b1240cd333ff6aa7b251dc680a253d
spmv_tile.bist.fast.early.lib    07cf0f30ae6b88661ce158d0bb3d346f330ba38ca6271b068e1104d03de68b93
spmv_tile.capture.sdc            36901ec8f292ebd7d02f14cbf6a6f5ed4ae3af68525635682027d0a1ae1f6a9f
spmv_tile.capture.slow.lib       e0dc252f4077fe3528fdc8fc3bd4241de09193a6599598abf8dd627ebd2e7ddc
spmv_tile.capture.slow.early.lib 2d99b09fd1cca2502e22699cd3eebc694765e1d636896c72a4b086475488e7e9
spmv_tile.capture.fast.lib       fe32aa823cd265580e6b3bc51b7774ad78734b24e0bf37808e6a0f7317db178b
spmv_tile.capture.fast.early.lib d44e212ea62bbbc7b117cb271742d60de160022e8fd9bb16b0faa9688b47adb8
================================ ================================================================

Open items of release 1.1: the drop with a weight bank under BIST exceeds
the tile's 1.5% share (``runs/bist_drop``), release 1.0's whole run was not
repeated from this commit (run 18 stopped for memory in detailed routing;
its stages to global route were byte-identical), and the eight-row flow did
not repeat run 16 from global routing on. The rest are release 1.0's, less
the derate and ring-race items, which this release closes.

Release 1.0
-----------

Release 1.0 of the spmv_tile is commit ``8bdc8ba``. Its figures come from
run 15, a whole ``make signoff NUM_CORES=8`` from a clean checkout of that
commit with an empty build folder: the flow from synthesis to GDS, the whole
sign-off command, the project's own checks, the hand-off views and their
check. Every step passed, the sign-off command
gave SIGNOFF PASS with 30 checks (``rebuilt``, ``record`` and ``goals``
included), and ``signoff run --release`` on the same database gave SIGNOFF
PASS and reported nothing open. The run's record is *Release 1.0* among the
run records.

Views
~~~~~

``make handoff`` writes the views into ``build/handoff``. The text views are
committed under ``views/`` as well, and the sign-off command holds each equal
to the one just built. The layout, the netlist and the parasitics are built,
not committed. The checksums of every view in the release run follow. The
GDS and the SPEF carry the build's date, so theirs change from one build to
the next.

========================== ================================================================
View                       SHA-256
========================== ================================================================
spmv_tile.gds              45d7d09971f2a7be9b43140e73822c6a78dcc0119aad8e469c71fc8fc52fa840
spmv_tile.v                731366c67dad4eb5552e0ef6188d42324ea1451e9134b9e643dba3a630229446
spmv_tile.spef             786280442b1a874205660802821b638aea11a0c72a1d7cd27e679a1b024ce4a4
spmv_tile.lef              637a1d84c0df46c0cf6be8c61209423123b84862d2fb7520a22f39710d9d1555
spmv_tile.pins.csv         35116609c332ccf1dea592ccbba33efa1810c4ea062103f4a3057d816671f93f
spmv_tile.func.sdc         5fd60786cd157e11f21e7112491cb8be27ef624ff3c7513f52502c127951836c
spmv_tile.func.slow.lib    61bf9e8d2e560da649521e4a2fb8d99e5130c3152573896970e0ae5f866a8be0
spmv_tile.func.fast.lib    8b18b9c58164e57adcb1eb8854e5758638d10da890bafadbde929e0d40d36ac6
spmv_tile.shift.sdc        b0515fed2402507860041f8c7863fb1b3292e5226ed0cb48619840548eda8b14
spmv_tile.shift.slow.lib   d127db4a93e9c26fa03044a36d441ec9144a4516414514593020dd1b696185ee
spmv_tile.shift.fast.lib   88041cc7609a87d35c67df616d25786c4309b0e60765beb6d836e9b3212bb95e
spmv_tile.bist.sdc         1578db994adb4adfcf097ccb37ee85999672b47566c47af4124563545865baef
spmv_tile.bist.slow.lib    6bdb5f416dbcad5aeaa2c121968e45c0c261050270b68614e504347b6931445c
spmv_tile.bist.fast.lib    83799824e45a2b12799ba7d553345cac6f2d685e4c03e21fb52d8034b146d36b
spmv_tile.capture.sdc      1a905d7eeb0add7fc735fe6e9f66fd3f1d4f61005d807fe79ccb59327137f317
spmv_tile.capture.slow.lib 410ec28f9df5604b94f020a68a98c49821ef0b0dd314d33c0ec5aae80d82155b
spmv_tile.capture.fast.lib 255b605336f650a542a6ac7808047ee8c41ffab5c2bd96a5e8eebe25658128ce
========================== ================================================================

Open items
~~~~~~~~~~

- Timing and power through the 19 macros rest on the platform's abstract
  macro views, which have a typical corner only, so every figure through a
  macro is an estimate.
- The kit has no LVS deck: sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device. Sign-off's DRC deck ran on 60 of the
  die's 300 windows.
- The power figure leaves out glitch power, since the activity comes from a
  simulation without cell delays.
- Hold at the input ports is +5.3 ps at FF, which is all that the ``clk``
  skew between neighbouring tiles may take.
- Whether the Liberty views fold the tile's derates into their arcs was not
  checked, and the views have been read by the project's own view check, not
  by a chip floorplanning or routing tool.
- The testbench does not see a collar's select register fall while its group
  is idle during BIST, one mutant of the column FIFO's flush survives with no
  test at the pins able to catch it, and the older ring tests present their
  first byte one edge earlier than their comments say (*Tests of the spmv_tile*, Known weaknesses).

Rebuilding
~~~~~~~~~~

The tools are those installed on the build machine: the ``signoff``
command, OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus
Verilog, KLayout, and Python 3 with NumPy. From a clean checkout of the release commit::

    make signoff NUM_CORES=8

builds the database into ``build/``, runs the sign-off command and the
project's own checks on it, and writes the views into ``build/handoff``.
At eight threads the flow repeats the release database exactly. It took
78 minutes in run 15. ``make ci`` is the shorter test that CI runs.
