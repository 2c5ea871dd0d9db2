Bench and mutants
=================

`signoff run signoff/NAME.toml --only lock,design,bench,mutants` at each
level, on the RTL and bench of commit f679fae. The bench is the top's, and each level draws its
mutants from its own RTL.

========= ===== ============ ================ ================== ===========
Level     Bench Mutants, all Mutants, control Time of mutants    RTL sim
========= ===== ============ ================ ================== ===========
frl_bank  16/16 26 of 30     16 of 20         390 s              21.1 s
frl_ack   16/16 30 of 30     17 of 20         328 s              21.2 s
frl_top   16/16 28 of 30     17 of 20         682 s              24.9 s
========= ===== ============ ================ ================== ===========

The bars are 85% of the 30 (26) and 70% of the 20 (14). The workload run
prints 1000 descriptors per 1,000 cycles, a latency of 14 cycles and an ACK
lane interval of 8.0 at every level.

An earlier draw of the whole design (`--seed 2`, the bench before its last
changes) caught 25 of 30, one short of the bar, which led to the refill
checks at 2^20 to 2^25 cycles and the release and forced-cycle checks that
the bench now has.

Survivors
---------

These stay open as weaknesses of the bench. None of them has a better test
yet.

========= ==================================================================
Level     Survivor and why no run sees it
========= ==================================================================
frl_bank  The ageing tick's zero test stuck at 1: ageing runs only in the
          ageing run, whose outcome the model keeps independent of the tick
          phase.
frl_bank  The tarpit macro's enable stuck at 1: extra reads that no output
          uses.
frl_bank  Two slot map terms (returned and taken masks): the lowest free
          slot is offered either way in the runs' allocation patterns.
frl_bank  The initialisation term of core_open, the RST term of the
          retransmission test, the ring command term of the sweep grant and
          one bit of the walk's wait counter.
frl_ack   The IPv4 fold step, a term of oldest_tick_valid and one carry of
          the timeout counter's high half.
frl_top   The crossing's cancelled flag (needs a ring reset inside one core
          access), one synchroniser stage, the walk's pending term, the
          sweep grant's free-lane term, and bank0's byte alignment after a
          ring reset, which the top's node upstream always masks.
========= ==================================================================
