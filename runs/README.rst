=========
Run table
=========

Each row is one run that decided something. Slack figures are at the slow
corner (1.08 V, 125 C) with 5% OCV and 300 ps setup uncertainty; before the
clock tree they use ideal clocks. Area is the standard-cell area reported by
the run. A dash marks a figure that the stage does not produce. Each run has a
short record beside this file.

=========  ========  ==============  ========  ========  ========  ========  =====  ===========  =======================
Run        Commit    Stage reached   WNS (ns)  TNS (ns)  Hold      Overflow  DRC    Area (um2)   Record
=========  ========  ==============  ========  ========  ========  ========  =====  ===========  =======================
synth-0    587ff27   synthesis       --        --        --        --        --     --           ``synth-0.rst``
bench-1    587ff27   RTL bench       --        --        --        --        --     --           ``bench-1.rst``
place-1    8bf0e75   placement       +1.42     0.00      +0.39     28 (est)  --     480,000      ``place-1.rst``
mutants-1  479bb2b   RTL bench       --        --        --        --        --     --           ``mutants-1.rst``
=========  ========  ==============  ========  ========  ========  ========  =====  ===========  =======================
