==========
Run table
==========

Each run that decided something is listed below, with a record of its own in
this folder. Slacks are at SS for setup and FF for hold, in ps. Placed runs
use ideal clocks, so their hold figures come before the clock tree. The
slacks of route are those at global route, and its DRC figure is the
detailed router's count. The slacks of signoff are the sign-off run's, and its
DRC figure is the deck's count on the sampled windows. The grid trial ran on
a copy of the flow at 07ffa96 with two settings changed (runs/ir_grid.rst).
The placement of the table pairs is given with the ``scan_en`` exception of
the later stages applied, and the g_copies placements without it.

=========================  ==============  =======  ======  =======  ========  =====  ==============  ==========
run                        stage reached   WNS      TNS     hold     overflow  DRC    std cell area   commit
=========================  ==============  =======  ======  =======  ========  =====  ==============  ==========
sizing                     synthesis       n/a      n/a     n/a      n/a       n/a    4,088 um2       cf98409
place_trial                placement       +24.3    0       -7.1     0         n/a    4,398.6 um2     498d665
place_frozen               placement       +100.6   0       n/a      n/a       n/a    4,490.1 um2     90f27fc
cts_tree                   clock tree      +69.5    0       -5.0     n/a       n/a    4,943.3 um2     after 33c0e8c
route                      detailed route  +50.7    0       +10.0    0         0      n/a             90f27fc
route (second run)         detailed route  +51.7    0       +10.0    0         0      4,953.0 um2     89844e7
final_eco                  final           +74.0    0       +0.4 SS  n/a       0      4,953.0 um2     b0da000
density                    global route    +76.4    0       +10.0    0         n/a    n/a             b0da000
signoff                    final, GDS      +96.4    0       +4.4     0         0      4,870.3 um2     7b6fbd7
grid trial (ir_grid)       final, GDS      +90.3    0       +3.1     0         0      4,871.7 um2     07ffa96+2
g_copies, three copies     placement       +43.1    0       n/a      n/a       n/a    4,419.0 um2     d699cef
g_copies, one register     placement       -12.6    -602.4  n/a      n/a       n/a    4,482.8 um2     d699cef+1
table pairs (ir_grid)      placement       +76.7    0       n/a      n/a       n/a    n/a             037b75b
release_1.0                final, GDS      +64.7    0       +4.3     0         0      4,915.6 um2     ef1618e
release_1.2 trial base     final, GDS      +64.3    0       +4.1     0         0      4,915.6 um2     2473e75
release_1.2 trial 1.1      final, GDS      +64.3    0       +4.1     0         0      4,916.6 um2     567e1c3
release_1.2 base           final, GDS      +63.7    0       +5.2     0         0      4,910.0 um2     8291518
release_1.2 1.1            final, GDS      +63.7    0       +5.2     0         0      4,910.9 um2     46669ab
release_1.2 1.2            final, GDS      +63.9    0       +5.2     0         0      4,986.0 um2     47446c9
shift_mode base            final, GDS      +63.7    0       +5.2     0         0      4,910.0 um2     41edb2a
shift_mode 1.1             final, GDS      +63.7    0       +5.2     0         0      4,910.9 um2     41edb2a
shift_mode 1.2             final, GDS      +63.9    0       +5.2     0         0      4,986.0 um2     41edb2a
=========================  ==============  =======  ======  =======  ========  =====  ==============  ==========
