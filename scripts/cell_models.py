#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_models.py  Run-time copies of the kit's cell models
# ----------------------------------------------------------------------------

import os
import re
import sys

DEFAULT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                              "platforms/asap7/verilog/stdcell")


def cell_models(source, folder, flavors=("L", "SL")):
    """Copies the kit's RVT models under each flavor's cell names.

    The kit ships its models for RVT only. The copies stay in the build
    folder and are made again on every run.
    """
    if not os.path.isdir(source):
        raise OSError(f"no cell models in {source}")
    os.makedirs(folder, exist_ok=True)
    files = []
    for name in sorted(os.listdir(source)):
        if not re.match(r"(asap7sc7p5t_\w+_RVT_TT_\d+|empty)\.v$", name):
            continue
        with open(os.path.join(source, name)) as handle:
            text = handle.read()
        for number, flavor in enumerate(flavors):
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)
            # Primitives are shared, so only the first flavor keeps them
            if number:
                renamed = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", renamed, flags=re.S)
            target = os.path.join(folder, f"{flavor}_{name}")
            with open(target, "w") as handle:
                handle.write(renamed)
            files.append(target)
    if not files:
        raise OSError(f"no cell models in {source}")
    return files


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: cell_models.py FOLDER")
    try:
        print("\n".join(cell_models(DEFAULT_MODELS, sys.argv[1])))
    except OSError as error:
        sys.exit(str(error))
