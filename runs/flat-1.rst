flat-1: first flat timing across both levels
============================================

What was run
------------

The project's flat timing check (``make flat-timing``) on the routed top of ``top-route-1`` and the partition of
``final-2``: both final netlists linked as one hierarchy of 265,347 cells, the top's SPEF and each partition copy's
SPEF by ``read_spef -path``, the top's functional constraints, setup at SS and hold at FF, one corner a session.
Each corner took about 15 minutes.

Result
------

Worst slack by placement and path class, in ps::

              inputs          outputs         inside          between copies (scan)
              setup   hold    setup   hold    setup   hold    setup   hold
  slice[0]    172.5   69.3    195.7   57.8    47.1    12.8    716.3   81.9
  slice[1]    183.9   70.3    177.0   41.9    47.1    12.8    541.4   81.9
  slice[2]    367.9   79.5    166.5   71.4    47.1    12.8    541.4   84.2
  slice[3]    355.2   80.4    241.3   69.7    47.1    12.8    506.9   84.2
  slice[4]    527.0   78.9    309.8   70.0    47.1    12.8    506.9   85.3
  slice[5]    460.4   75.2    408.4   71.5    47.1    12.8    542.5   85.3
  slice[6]    311.6   70.2    240.7   49.5    47.1    12.8    542.5   81.7
  slice[7]    252.8   69.3    320.7   54.9    47.1    12.8    713.8   81.7
  top only    121.8   -1.0  (cls_data[77] -> ingress.skid_entry[0][60])

Paths inside the partitions read the same in every copy and as in the partition alone (+47 ps setup). The
boundary paths of the north pairs are the tightest: the top's grant flops for partitions 0 and 1 sit toward the
egress allocator, so their wires to the partition pins take most of a period. The one miss is a top input's hold,
1 ps short at FF, where the top alone read +9.6 ps: the flat run takes its port delays from the mean arrival over
all registers of both levels, which lies later than the top's own.

Fixes that followed
-------------------

- Rebudget of the partition: input arrival 35% to 65% of the period, output delay 65% to 70%, from the top's
  measured use (715 and 730 ps) with a margin. The table of budgets before and after is in the plan.
- The top's hold repair keeps 15 ps in hand instead of 10.

Both levels were then hardened again (``final-3``, ``top-route-2``).
