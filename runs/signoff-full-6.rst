signoff-full-6: a release run that ran out of memory
====================================================

What was run
------------

``make signoff THREADS=8 SIGNOFF_RUN_FLAGS=--release`` in a clean clone of commit 9e5bf90 with an empty
``build/``, while the whole design's idle-power check of ``signoff-full-5`` was still running in the work build.

Result
------

The partition passed (``SIGNOFF PASS sched_part: 29 passed``, record included). At the top, the routing check's
rule step failed:

::

  rules  error  openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 274 STEP 2428
  SIGNOFF FAIL rideau_sched (not signed off): 29 passed; failed: routing; not applicable: frozen, antenna, rebuilt, faults
  Out of memory: Killed process 3979 (openroad.bin) total-vm:11723580kB, anon-rss:11287840kB

The kernel had stopped one of sign-off's routing tiles (11 GB) for lack of memory. The top's sign-off runs several
tiles side by side, and the idle-power check beside it took the rest. In ``signoff-full-5``, with nothing beside it,
the same check passed on the same layout. The run was stopped during the own checks and repeated alone as
``signoff-full-7``, with nothing else started until the top's sign-off had ended.
