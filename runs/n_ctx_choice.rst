Choice of N_CTX from the first synthesis
========================================

The specification asks for ``N_CTX`` to be set, within 32 to 128, to the value
whose cell counts lie nearest 20,000 cells per partition and 16,000 at the top.
We synthesized both levels with the flow's own synthesis (``make synth-port
synth-top``) at commit 0dfba9d, once with the package as committed (64) and
once each with ``N_CTX`` edited to 32 and to 128 in a scratch copy. The top
is counted with ``rau_port`` as a black box, so its figure is its own cells.

===========  ==================  ==================  ==================
``N_CTX``    ``rau_port`` cells  ``rau_top`` cells   all levels
===========  ==================  ==================  ==================
32           9,554               61,557              137,989
64           10,756              69,615              155,663
128          13,157              89,448              194,704
estimate     20,000              16,000              176,000
===========  ==================  ==================  ==================

The two levels pull in opposite directions. The partition grows toward its
estimate with more contexts (the stale filter's head copy), and the top moves
further from its own, because its per-context flops (heads, head bank and
slot, timers, the bit-map vector) grow at the same time. No value brings both
nearer. Over all levels, 64 and 128 lie about equally far from the 176,000
cells of the estimate (20,300 under and 18,700 over), and 32 lies furthest.

We keep ``N_CTX`` = 64. It keeps the plan's 50 macros, and at 128 the window
macros would have to become ``fakeregfile_128x64``, which the RTL of the
sequence state does not support yet. The 128 run above keeps the 64-word
window macros, so its top figure understates a real 128-context build.

Both levels stay far from the estimates with ``N_CTX`` set. The top is more
than four times its share, mostly in the egress staging (16 rows of 256 bits
per lane, derived in the plan's budgets), the release engine and the hairpin
buffer. Its synthesized count is also over 1.5 times the locked 32,000 cells,
which the size check will report; the miss is listed in ``signoff/pending``.
Nothing was padded or cut to move the counts.
