base_06: long leaves split and a wide slew margin on scan_en alone
==================================================================

base_06 is ``make signoff`` from a clean clone of commit a50124c, which differs from base_05's 6ee6026 in
three places: clock leaves longer than 30 um are split, the timing ECO repairs slew at a margin of 20 ps on
every net and then at 50 ps on the ``scan_en`` tree alone, and the revision ECO resizes the cells of every
failing setup path. It started at 00:34, beside base_05's sign-off and revision builds, and its timing
ECO's first route was killed by the kernel when the machine ran out of memory (three routing sessions of
about 12 GB each at once). ``make gds views ECO_KEEP_MISSES=1`` in the same clone then carried on from the
routed database's stamp, so base_06 is not a run in one piece.

The tree stage split 258 leaves instead of 228 on the same placement, and the timing ECO's rounds gave:

====== ============== ============== ============== ======================= ===================
Round  Setup SS func  Hold TT        Hold FF        Slew misses SS, TT, FF  Clock-pin slew TT
====== ============== ============== ============== ======================= ===================
1      -66.1 ps       +11.8 ps       +1.2 ps        96, 68, 88              42.9 ps
2      -28.0 ps       +13.2 ps       -0.8 ps        54, 30, 31              42.9 ps
3      -5.2 ps        +14.4 ps       +3.4 ps        0, 0, 21                43.3 ps
====== ============== ============== ============== ======================= ===================

After the third round setup at SS misses by 5.2 ps (TNS -8.2 ps), 21 pins are over 320 ps at FF, and every
clock pin is under 60 ps at TT, against base_05's -9.9 ps, no slew miss and one clock pin at 68.9 ps. The
first round's setup miss is the rotator's flush into its window slices, through a BUFx10 whose stage took
228 ps. Each round's repair at 20 ps of margin found 26 to 46 slew violations, and the
``scan_en`` pass another 26 to 140 on 199 to 372 nets of its tree.

The release keeps base_05, the run in one piece, and commit 5aac8be put its flow back, so that the
revisions build on base_05's database with the same stage keys. The long-leaf split of a50124c is the fix
for the last clock pin, and is the first change for the next base.
