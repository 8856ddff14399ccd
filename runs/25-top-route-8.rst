Top on the new mesh with the DR-20 fix
======================================

top-route-8 is the top built from synthesis by ``make signoff THREADS=9
SIGNOFF_JOBS=6`` in a clean clone of commit e8b2697, with ``build/`` linked
to the cache that held the partition's stages (port-eco-5, record 24). It
carries the M8 and M9 mesh of record 23, the leaf buffers moved to the
centre of their sinks after the tree, the trunk's rule at three times the
width, the global-route balance of the early leaves and the DR-20 fix in
the RTL.

After the tree, 73 leaf buffers moved to their sinks. At global route the
balance gave the early leaves 942 delay buffers and put the top's
registers within 467.2 to 489.2 ps at SS, the partition flops up to 547.2
ps. The repair at global route ended with setup at -33.8 ps outside the
source ready outputs and bought 645 hold buffers in the functional mode.

The run was still in detailed routing when this record was written.
