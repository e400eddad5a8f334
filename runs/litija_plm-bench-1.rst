litija_plm-bench-1: a FIX behind a delta, the recompute queue and the error counters
======================================================================================

The top's testbench in Verilator, seed 1 and ``LINE_DEPTH`` 6 unless a row
says otherwise, with ``make bench`` and ``make bench-depth2``: first with the
five new runs on the RTL of commit a41f268, then on the RTL of commit ea5b1b2,
which holds the three mends.

Cause and fix
-------------

A merge whose old parity has bad bytes holds its eviction record until its
``FIX`` is granted, and the partition showed ``FIX`` only when no
contribution and no delta waited. A delta that waited for room in a bank whose
records were all held by such merges kept their ``FIX`` from being shown, so
the records never freed, and the writes in lent rebuild entries then kept the
reserved recomputes from their credits. The partition now requests ``FIX``
after contributions and ahead of rebuilt lines and deltas (commit 2a73884).

The recompute queue wrote a new stripe at its tail whether or not that place
was used, so once more stripes waited than its 56 places, queued stripes were
lost, and recomputes did not start at all while the banks walked. The queue
now has a place for each eviction record and each hold-buffer entry that can
hold a write (88), line writes wait at the port and the walk starts no line
while it holds a stripe, and a recompute looks up as soon as every bank's walk
is quiet (commit 6407967). An assertion checks that no stripe is written over
a used place, and another that a walk line never meets a flit at a bank's
input; each was seen to fire, the first with a queue of 24 places on the
``fix_order`` case and the second with a walk that ignores the hold on the
``fix_queue`` case.

Parity-home writes and operation code 3 were counted from the port's
handshake, ahead of a ``STATUS`` or ``CLEAR_ERRORS`` still in the queue. They
now queue like any other request and are counted when they leave it (commit
d589650).

Results
-------

=========================  ========================================================  ===================
run                        RTL of a41f268                                            RTL of ea5b1b2
=========================  ========================================================  ===================
``fix_order``              FAIL: the port took 60 of 64 evicting writes in 30,000    pass, 9,316 cycles
                           cycles, 31 merges and 0 recomputes wrote parity
``fix_order_shuffled``     FAIL: 60 of 64 writes taken, 25 merges, 0 recomputes      pass, 10,329 cycles
``fix_queue``              FAIL: 84 of 140 stripes not repaired, 140 merges and 56   pass, 12,235 cycles
                           recomputes
``fix_queue_random``       FAIL: 94 of 150 stripes not repaired, 56 recomputes       pass, 13,119 cycles
``error_order``            FAIL: ``ERR_PARITY_HOME 1, expected 0 to 0``              pass, 1,077 cycles
the eleven earlier runs    pass, workload 0.478 and random 0.240 lines a cycle       pass, the same rates
=========================  ========================================================  ===================

``error_order`` stops at its first failure, so its other two cases were seen
to fail on copies of the bench that start at them: operation code 3 after a
``STATUS`` (``ERR_REQUEST 1, expected 0 to 0``) and the ``CLEAR_ERRORS`` case
(both counters 0 where 1 is expected).

At ``LINE_DEPTH`` 2 (``make bench-depth2``) on the old RTL, ``fix_order`` hung
at seeds 2 and 4 and passed at 1 and 3, ``fix_order_shuffled`` left the
``STATUS`` unanswered, ``fix_queue`` left 36 of 60 stripes unrepaired and
``fix_queue_random`` tripped the sequencer's assertion that the lookup operand
is the queue's head. On the mended RTL all four runs pass at seeds 1 to 4.

Not checked here
----------------

The bench at other seeds than 1 at ``LINE_DEPTH`` 6, and the mends' timing,
which the layout of the next runs measures. The channel unit test
(``make unit-channel``) fails one check on both RTLs, because it still expects
a merge with bad parity to write nothing, which the merge rule for M19 changed
earlier. It is listed in the README.
