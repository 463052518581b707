Protocol model runs
===================

The two Murphi models had last been run on an earlier installation, because
the distribution of the machine that ran the sign-off lacked the model checker.
Rumur 2025.02.02 was installed from the distribution's package and both
targets were run at commit ``79b8237`` on 2026-12-24, on two threads while the
release sign-off ran on the other cores.

``make -C model model THREADS=2``::

    1726104 states, 6698646 rules fired in 81s.
    449357 states, 1928182 rules fired in 88s.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - verdict
   * - ``messages.m``
     - 1,726,104
     - 6,698,646
     - 81 s
     - no error
   * - ``pipeline.m``
     - 449,357
     - 1,928,182
     - 88 s
     - no error

The state and rule counts equal those of the earlier four-thread runs, so
the models and the verifier's search space are unchanged. Each model stays
within the limit of five minutes.

``make -C model faults THREADS=2`` switched each of the 15 rules off in turn
and every run gave an error, in 144 s for all of them with their compilation::

    messages without MATCH_WORD: invariant "newest value of a word is the serial one" failed
    messages without STAGE_CREDIT: ... staging buffer overflow
    messages without CREDIT_RESTART: invariant "link credits are conserved" failed
    pipeline without FILLS_FIRST: fill dropped at the target store write port
    pipeline without WB_RESERVE: write buffer overflow
    pipeline without SAME_CYCLE_WRITE: ... cache read of a word leaves ahead of a result write of that word

The sizes and what the models leave out are unchanged (Protocol models,
Message model, Pipeline model and What the models leave out).
