reset-credit-1: gateway credit and the first grant after a core reset
=====================================================================

What failed
-----------

Two faults after a core reset in mid-traffic, both with a gateway that keeps freeing the entries that it held
before the reset, as a gateway does because it is not reset with the core.

- A port counted every ``gwN_credit`` pulse from the release on, and software's load of the gateway's free
  entries came on top. Each entry freed between the release and the load was counted twice, and the port sent
  into a full buffer (review row R-17).
- The allocator granted any port with credit before the first commit, while every partition's active map still
  gave gateway 0 to all its beams. The pulses of a draining gateway 0 gave port 0 credit, so the software rule of
  a commit before any credit load could not hold this off (review row R-24).

Fix
---

Commit da561ab. Each gateway port ignores ``gwN_credit`` from the core reset until the first ``GW_CREDIT[N]``
write after it. The commit logic raises a flag once the first software commit after a core reset is active, and
the allocator registers it and grants nothing until then. A commit that changes only capacities leaves the flag
low, because it copies the partitions' reset map again. The earliest descriptor after a core reset is at its
port in cycle ``s+14``, where ``s`` is the edge that samples the strobe of that commit.

Tests
-----

The bench gained a buffering gateway model, with 16 entries, one freed about every 20 cycles, which keeps freeing
and pulsing through the core reset and after it and fails any descriptor sent into a full buffer. Four subtests in
the group ``resets`` use it (commits 5c87deb and 0141a58), and ``registers_credits_after_core_reset`` now sends
pulses during the reset, after the release and after the first commit (commit 594f5ae). The groups ``queues``,
``selection`` and ``pool`` had given credit by pulses alone, and now write ``GW_CREDIT`` with 0 first (commit
8fe401a).

Each new subtest was run on the RTL of release 1.0, in a scratch copy outside the repository, and on the new RTL.
First lines on the old RTL:

::

  [reset_credit_from_draining_gateways] GW_CREDIT[0] reads 13 after the core reset and the first commit, before its first write
  [reset_credit_from_draining_gateways] GW_CREDIT[0] reads 29 after its first write of 16
  [reset_credit_from_draining_gateways] gateway 1 sent into a full buffer of 16 entries
  [reset_no_grant_before_first_commit] 74 descriptors left with no credit loaded since the core reset, the first in cycle 65837, commit strobe at edge 66090
  [reset_no_grant_before_first_commit] beam 16 decided in cycle 65865 left on gateway 0, active map gives 1
  [reset_credit_loaded_before_first_commit] gateway port carried a descriptor in cycle 72597, before cycle 75174 of the first commit's strobe
  [reset_capacity_commit_grants_nothing] 44 descriptors left after a capacity-only commit, before any software commit
  [registers_credits_after_core_reset] GW_CREDIT[0] reads 17 after a core reset with credit pulses during and after it

.. list-table::
   :header-rows: 1

   * - Subtest
     - Old RTL
     - New RTL
     - Cycles
   * - ``reset_credit_from_draining_gateways``
     - 52 descriptors into a full buffer
     - pass
     - 11,610
   * - ``reset_no_grant_before_first_commit``
     - 74 descriptors before the commit, on gateway 0
     - pass, nothing leaves without a credit load
     - 6,659
   * - ``reset_credit_loaded_before_first_commit``
     - a descriptor 2,577 cycles before ``s+14``, 108 on the wrong gateway
     - pass, first descriptor at ``s+14``
     - 6,856
   * - ``reset_capacity_commit_grants_nothing``
     - 44 descriptors after a capacity-only commit
     - pass
     - 1,679
   * - ``registers_credits_after_core_reset``
     - counter reads 17, 6 descriptors on pulses alone
     - pass
     -

On the new RTL all eleven groups pass in Verilator, and in the simulator in four states and from a random start.
The new subtests also passed with eight other seeds. The bench grew from 900,109 to 928,443 cycles.

Sign-off's bench and mutant checks on the top, with this bench and the new RTL, took 27 of the 30 mutants over
all modules (two more were proved equal) and all 20 of the draw in control logic. The survivors are in the free
pool's spill rotation, the APB ``pready`` term and the clock gate's test enable, none in the changed files.
Mutant 27 of that draw (``software_committed`` held at 1) is caught only by the subtests with credit loaded before
the commit. Five faults of the new logic planted by hand in a scratch copy were each caught in ``resets``: pulses
counted before the first write, the write flag reset to 1, grants always enabled, the commit flag never reset,
and the flag set by any commit (this last only by ``reset_capacity_commit_grants_nothing``).

Not checked
-----------

- A pulse sampled during the ``GW_CREDIT`` write itself, which the interface note lets count or not, is not
  tested. Software loads a drained gateway, so none comes there.
- ``reset_capacity_commit_grants_nothing`` needs an ACM update to bring a capacity-only commit with every rate
  at 0. The subtest reads ``COMMIT_COUNT`` and fails if it does not.
