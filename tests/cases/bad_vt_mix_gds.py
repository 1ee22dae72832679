"""A GDS with the kit's SLVT buffer streamed in and placed once in the top cell, which
scripts/check_vt_mix.py must report. Run by $PYTHON_EXE with BAD_SOURCE and BAD_TARGET set."""

import os

import klayout.db

layout = klayout.db.Layout()
layout.read(os.environ["BAD_SOURCE"])
top = layout.top_cell()
layout.read(os.environ["FLOW_HOME"] + "/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds")
slvt = layout.cell("BUFx2_ASAP7_75t_SL")
top.insert(klayout.db.CellInstArray(slvt.cell_index(), klayout.db.Trans(0, 0)))
layout.write(os.environ["BAD_TARGET"])
