Second routing of the top
=========================

The first routed top left 400 router markers, 2 shorts and 54 LVS shorts at
the slice pins (run record "First routing of the top"). These runs trace them
to the slice's abstract, change the abstract twice, and change the bound of the
reset paths in shift mode. The slice layout itself is unchanged by them.

Slice abstract
--------------

The abstract written with the default bloat merged the slice's wires near its
edges into obstruction that covered every pin stub, which is 0.024 um wide and
0.084 um deep on M5. The top's router could reach a pin only through that
obstruction.

The first change wrote the abstract with the drawn shapes kept within 2 um of
the edges, each layer closed further in, and cut each pin's own shape out of
the obstruction on its layer. A trial route of the top on the same slice
layout then ended with no router violation. The sign-off routing check, which
also applies the kit's end-of-line keep-out rules, still marked the pins. Its
first tile alone listed 2,000 ``Lef58EolKeepOut`` markers on M5, all where a
top wire ends on a slice pin, for example:

.. code-block:: text

   violation type: Lef58EolKeepOut
       srcs: net:net6356 inst:u_slice4
       bbox = (18.4080, 5.2140) - (18.4080, 5.2500) on Layer M5

The pin's own wire leaves the stub on the same track and was still written as
obstruction, right behind the 0.084 um stub. The keep-out ahead of a top wire
that ends on the stub reached into it. The second change makes that piece of
the pin's own wire part of the pin, which is true of the metal, since it is the
same net. It applies to 436 of the 763 pins. The others leave their stub by a
via or on another layer.

A check with the same router check on the band along the south row's media
edge (x 0 to 140 um, y 0 to 8 um) compares the three abstracts, each with the
top routed on it.

.. list-table::
   :header-rows: 1

   * - Abstract
     - Top router violations
     - Markers in the band
   * - bloated (first routing)
     - 422
     - not checked
   * - pins cut out
     - 0
     - 394, all ``Lef58EolKeepOut`` on M5
   * - pins with their own wire
     - 0
     - 0

Reset paths in shift mode
-------------------------

The sign-off timing of the rerouted top missed setup in ``shift`` at SS by
60.7 ps, on 47 endpoints reached from ``core_rst_n``:

.. code-block:: text

   fail setup/shift/SS: -0.060741 ns (at least 0), core_rst_n to
   u_host_tx.host_cpl_tag[1]$_DFFE_PP_/D; 47 of 12000 endpoints miss

In ``shift`` the reset synchronizers pass the port straight to the synchronous
resets, and the path was held to 941 ps, the functional core period. The flow
repairs the functional mode only, and the reset tree from the west pin into
``host_tx`` took 984 ps. No clock of the shift mode sets that bound, so each
reset path in ``shift`` is now held to 2.5 ns from the port, the half period
that the tester leaves every other input of that mode (Constraints chapter,
section Resets). An input delay against the domain's clock was tried first
and dropped, because the crossing bound of 941 ps then applied to the core
reset's paths into the media domains.

Not checked here
----------------

The band check covers one media edge. The whole die is judged by the sign-off
run that follows ("Sign-off of both levels").
