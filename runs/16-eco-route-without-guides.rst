.. ============================================================================
.. 16-eco-route-without-guides.rst  ECO route that keeps wires, guides removed
.. ============================================================================

===================================================
Run 16: ECO route with the untouched guides removed
===================================================


1 What was run
==============

Run 16 is a trial of the ECO stage's detailed route on run 15's ECO
database (6_eco_grt.odb of commit 8d6015f, the repair of run 15 section 7).
It tests the idea left open by run 15: the first ECO route kept the wires
of the untouched nets but still routed every net again from its guide, so
this trial takes the guides off every net that keeps a wire before the
route. The route script of the trial was a copy of 6_eco_route.tcl with
``$net clearGuides`` on every signal net that still had a wire, run by
hand with openroad on 8 threads. No committed script was changed by it.
Its logs were on the machine that was replaced before they were copied,
so the lines below are the figures read off the log during the run.

2 Result
========

The guides fell from 1.38 million to 92,919, and track assignment ran only
on the 3,483 nets without a wire (101,757 nets kept theirs). Iterations 0
to 2 of the router ran in its incremental rip-up mode, which skips nets
that have a route. The violations of the first pass nevertheless grew as
they had with every guide in place.

.. code-block:: text

   Completing 20% with 1930463 violations.
   Completing 30% with 2506471 violations.

The process held 21.7 GB at 10% of the first pass and 43.8 GB at 30%, and
was stopped there, before the kernel would have ended it. A second start
with MALLOC_ARENA_MAX=2 grew the same way, so the memory is live data of
the router and not allocator spread.

The following table compares the three ECO routes of runs 15 and 16.

===============================  ==============  ==============  ==============
Figure                           Keep wires      Take all wires  Keep wires, no
                                 (run 15 s. 7)   (run 15 s. 8)   guides (run 16)
===============================  ==============  ==============  ==============
nets routed from guides          every net       every net       3,483
violations at 30% of pass 0      2,505,188       --              2,506,471
peak memory                      47.5 GB         42.0 GB         43.8 GB at 30%
end                              out of memory   no violation    stopped
setup after the route            --              -166.8 ps       --
===============================  ==============  ==============  ==============

3 Diagnosis
===========

The guides were not the cause: with them gone the router met the same two
and a half million violations. They come from the kept wires as the router
reads them back, or from the ECO's new and resized cells beneath them. A
region check (``drt::check_drc -box``) on the ECO database before the route
gave an empty report, and whether that check read the kept wires at all was
not established, so which shapes the router counts was not found. A
route of the whole design from the guides (run 15 section 8) stays the
only ECO route that ends clean, and it undid the repair.

4 What follows
==============

The repair of run 15 was judged on the old wires, and the ECO's own clock
buffers (far-sink buffers and port-register balancing) moved the clock by
35 ps once every net, the tree among them, was routed again. An ECO that
changes data nets only, with the tree left as routed, is the next idea for
the ECO stage. It was not tried. The ECO stage stays out of the
`make signoff` chain.

5 Not checked
=============

The router's violation reports were not written during the trial, so
which layers and rules the violations fall on was not read. The memory
of the router was not traced to its cause.
