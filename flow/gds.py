# GDS stream-out

import os
import re
import sys

import pya

sys.path.insert(0, os.path.join(os.environ["FLOW_HOME"], "util"))
from def2stream import merge_gds  # noqa: E402

level = os.environ["LEVEL"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
out = os.path.abspath(os.environ.get("FLOW_OUT", os.path.join("build", level)))

# Point the kit's layer setup at every LEF by absolute path, since a relative
# path counts from the DEF's folder and a missed LEF drops the vias silently
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
if level == "hbmc":
    chan_views = os.path.abspath(os.environ.get("CHAN_VIEWS", "build/hbmc_chan/views"))
    lefs.append(os.path.join(platform, "lef", "fakeregfile_64x64.lef"))
    lefs.append(os.path.join(chan_views, "hbmc_chan.lef"))
    gds_files.append(os.path.abspath("build/hbmc_chan/6_final.gds"))
for path in lefs + gds_files:
    if not os.path.exists(path):
        print(f"gds: ERROR missing {path}")
        sys.exit(1)

with open(os.path.join(platform, "KLayout", "asap7.lyt")) as source:
    tech = source.read()
entries = "".join(f"<lef-files>{path}</lef-files>" for path in lefs)
tech = re.sub(r"<lef-files>.*?</lef-files>", entries, tech, count=1)
tech_file = os.path.join(out, "klayout.lyt")
with open(tech_file, "w") as target:
    target.write(tech)

# The kit's SRAM has an abstract alone, so its cell stays empty in the GDS
errors = merge_gds(pya, tech_file, "", os.path.join(out, "6_final.def"), level,
                   " ".join(gds_files), "", os.path.join(out, "6_final.gds"),
                   allow_empty="fakeregfile_64x64")
print(f"gds: wrote {out}/6_final.gds with {errors} errors")
sys.exit(1 if errors else 0)
