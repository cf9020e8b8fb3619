=============================
vblk_xlat flow and commands
=============================

The block is built by make from the committed files alone. The flow needs the installed sign-off
command ``signoff``, OpenROAD, Verilator, KLayout, Python 3 and GNU make, and the synthesis,
layout, simulation and equivalence tools that *Tools of the project* (in ``tools/``) names, with
their versions and the step that each one runs. ``.ci/run`` installs what is missing.

The build goes to ``build/``, which may be a link to a roomy folder. Each configuration builds in
folders of its own: the 900 MHz grade by default, and ``GRADE=1ghz``, ``GRADE=compact`` or
``GRADE=prp256`` in folders ending with that name. A stage is rebuilt only when the content of its
inputs changed.

==============================  ===============================================================
Command                         What it does
==============================  ===============================================================
``.ci/run``                     the test command: installs what is missing and runs ``make ci``
``make ci``                     the bench through sign-off (lock, design, bench, coverage,
                                mutants), the status run, the flow through placement with the
                                floorplan check and its fault, the equivalence proof of the
                                placed netlist, the early sign-off and the mutant proofs, then
                                ``make bench-ratio``, the bench and placement steps of the
                                1 GHz grade, the placement steps of the compact derivative, and
                                the bench, pool write-order check and placement steps of the
                                PRP pool derivative
``make layout``                 the layout of ``rtl/`` (synthesis, floorplan, placement, spare
                                cells, scan, clock trees, routing, the repair on the extracted
                                routes, fill), its GDS and the pictures
``make finish``                 the layout without GDS and pictures (``build/flow/9_final``)
``make status-run``             the short status and LBA shift cases on ``rtl/`` (must pass) and
                                on the RTL before each change (must fail)
``make handoff``                the hand-off views and their manifest
``make views``                  copies the abstract, pin order and timing models into ``views/``
``make signoff``                for each configuration in turn, the layout and hand-off views,
                                the whole sign-off run (``SIGNOFF_FLAGS=--release`` or ``--record``), the
                                project's own checks and the hand-off checks
``GRADE=1ghz``                  with any target: the 1 GHz grade, in folders ending ``_1ghz``
``GRADE=compact``               with any target: the compact derivative, in folders ending
                                ``_compact``
``GRADE=prp256``                with any target: the PRP pool derivative, in folders ending
                                ``_prp256``
``make pool-order-check``       the single-macro pool alone: the builder's row order passes, a
                                row written again fails its assertion
``make sram-accesses``          the workload run with each SRAM's reads and writes counted
``make macro-paths``            the worst setup paths into and out of each SRAM of the final
                                layout, on the sign-off run's extraction
``make bench-ratio``            ``pcie_reset`` at exactly 1.000 ns, kept as a listed miss
``make worst-paths``            the worst setup endpoints of a stage at SS, with their units and
                                each one's slack with a gate's inputs read from their tables
``make timer-paths``            an endpoint's paths and an output port's in the router's timer
                                and in OpenROAD, the timer of sign-off
``make congestion-map``         a map of the global routes' use of each gcell, by layer
``make wire-lengths``           the routed wire of each layer in the final layout
``make clock-delay``            each clock's insertion delay by level of the tree
``make vt-area``                count and area of each Vt in the final layout
``make own-checks-faults``      shows each own check failing on a planted fault
``make handoff-check-faults``   shows each hand-off check refusing a bad view
``make closing-figures``        worst paths and the four known risks of the last sign-off run
``make integration-figures``    the generated tables of the integration notes
``make mutant-proofs``          proves the mutants that change no output equal to the RTL
``make model``                  the two protocol models, outside CI
==============================  ===============================================================

The metal-only ECO of release 1.3 and its checks (start check, mask list, clock spacing of the ECO
wires, the ECO picture) are built by ``make layout`` and ``make signoff`` at release 1.6, commit
58a0ba0. Their scripts stay in ``eco/``, ``flow/eco*`` and ``scripts/``, outside the head's build.
