Release run
===========

``make release`` was run on a fresh clone of commit e233a7e, with the locked
limits beside it and an empty build folder. It ran ``make signoff`` with
the release bars of the sign-off command at every level, under which no
item may be open and the figures must lie within 2% of runs/signoff.csv,
then the project's own checks, then ``make handoff`` on the same build.
Every step passed and make ended with status 0 after 2,720 s (45 min). The
layouts are byte for byte those of the recorded run at 64c033c
(runs/signoff_closure.rst), whose figures runs/signoff.csv holds.

Verdicts
--------

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS esu_mem: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS esu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS esu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    equivalence of esu_lane: EQUIVALENT, exit 0
    equivalence of esu_mem: EQUIVALENT, exit 0
    equivalence of esu_top: EQUIVALENT, exit 0
    FLAT_TIMING func: setup at SS 18.1 ps, TNS 0.0 ps, hold at FF 11.3 ps
    FLAT_TIMING shift: setup at SS 7415.2 ps, TNS 0.0 ps, hold at FF 11.3 ps
    SCAN_SIM PASS: 35 chains of 25333 flops
    RESET_SIM PASS
    FLOORPLAN esu_lane PASS
    FLOORPLAN esu_mem PASS
    FLOORPLAN esu_top PASS
    PASS overall    SLVT 0 of 154073 cells, 0.0%, limit 25%

.. list-table:: Figures of the release run
   :header-rows: 1

   * - Level
     - Setup at SS, ps
     - Hold at FF, ps
     - IR drop
     - Cells
   * - esu_lane
     - +24.1
     - +11.0
     - 1.16%
     - 28,403
   * - esu_mem
     - +18.9
     - +12.3
     - 1.12%
     - 21,145
   * - esu_top
     - +78.9
     - +12.6
     - 1.40%
     - 19,316

Hand-off views
--------------

build/handoff/MANIFEST of the run, with each file's size in bytes and its
SHA-256 checksum::

  esu_lane/esu_lane.func.sdc 2225 d72f2b96ed3ba961b277fa46a1048a6c8a3c0541124ac84f0862e424a5771348
  esu_lane/esu_lane.lef 77161 e3531a53c3d21a168b11bd8e842791011cb46395972661ecc822bb59fe1cbb4f
  esu_lane/esu_lane.shift.sdc 1454 8b1621274c9bef21e1bfd0124492c40f7246cb30c1a5c3759d9eed1a563fb068
  esu_lane/esu_lane_fast.lib 1301454 172236549887274464c8e745f0d33091af8b3d87cc5305d30a45a703c742f19e
  esu_lane/esu_lane_slow.lib 1310586 2b8349d707c5e41ccf3dc9397d13ae14bb34d074eceb0ec93f38efb15880c9fe
  esu_lane/esu_lane_typical.lib 1322265 4c3f37e3c7a6ed2bd34bc76a466d1bd6c90282902a1be64ba47ae7c389d5bd1a
  esu_lane/final.gds 32718374 f6eb1e6751bb8941ddc35706074c66dcde9f1bb5baed8fba7764793fd747d001
  esu_lane/final.spef 25379259 02fa277bb7fa61a790b7115f870e078f186c39417577ebaf86088a4f6464c1eb
  esu_lane/final.v 4445416 434d11da8baf5984578281c2af8719c809c5baf5bc76360ca31227c20ee72bcb
  esu_mem/esu_mem.func.sdc 2489 50603d71ddee92fb2d04aae357fa1ad1feaf08eb43070f3f4e33469692ed33e7
  esu_mem/esu_mem.lef 179677 a65bae7bd344ac0666634ec743be51d54db46d741ed5f6938642f6dbf41d4cf1
  esu_mem/esu_mem.shift.sdc 1374 6f787b9b461d8411cbfd9ceaebce4a3e2c615279e4572a11c22507c5a85e71fc
  esu_mem/esu_mem_fast.lib 2863231 fb4f622e35839586b882369ec6cd545cf2a15a1df62bc6d4fad781d75452210b
  esu_mem/esu_mem_slow.lib 2855404 f483bdb1c31c49d61997e977df1c2987be701d2287171ef8a769d3622eee00b9
  esu_mem/esu_mem_typical.lib 2827854 8fddcb71a8d841df219b31c1ffda36b70fb45bff43d0844869cc1f665953b42a
  esu_mem/final.gds 39913642 86b43adb5bdc5dfa7024493689cf6928c2ce90eb75280f0a62acff87e005f605
  esu_mem/final.spef 46921698 641087a99e598217e6bfe659e6bc2392167ddccc877196acd0713c2722c223ad
  esu_mem/final.v 6850426 0a7a038c342ac8794658fdfe96cfbc7b40ffc20f64c6e648535ebffc14bfd630
  esu_top/esu_top.func.sdc 5847 b0efdda496af91a501a43ea2af3822ecc2d3ce70a9934c50394ec4de1a487980
  esu_top/esu_top.lef 92685 69e02c71dd9f790a28a0de7eea4f10deb30e96f708f9c404a2e18af036c35c37
  esu_top/esu_top.shift.sdc 3451 6df876c51b7fa6619d040e18b4c0714d27bed134ff81f8a14a57212857b9d55e
  esu_top/esu_top_fast.lib 1498168 b73329754d3a8db5ff4dcd3811e0afbeeb8c05986768fed47f297c067d286d25
  esu_top/esu_top_slow.lib 1499770 92d0c0c117ca793238c2661b98145c7b5b7f40768f941c289168475ff5c4332e
  esu_top/esu_top_typical.lib 1372791 510c375c6a1ea36bbaf3d830fd2cd38e6b73281c0b8781c05ea8b7ddf25b8eaa
  esu_top/final.gds 106321996 15103a520817676072e882a331f3f24c79653665b9a8e1d8ae96de71f3dee36f
  esu_top/final.spef 42240492 a4cadf9b160c1938a503d38af7d1817074057e47980ddb0f757749b00315b293
  esu_top/final.v 3663736 d78d1dca03284b23fcb8fb16a8b0d66e7eacb15d962fa55e751dfd2f2cd97f42

Not checked
-----------

The DRC deck ran on a sample of windows at each level (36 of 80 in the
lane, 96 of 476 in the memory partition, 173 of 864 at the top). Paths
through the SRAMs are estimates from their typical views. The top holds
its data pins to the library's 320 ps only (runs/esu_top_transition.rst).
