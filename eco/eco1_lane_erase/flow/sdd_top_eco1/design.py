#!/usr/bin/env python3
"""Design description of the patched copy: the top's, with its RTL, model and bench read from the copy."""

import json
import sys
from pathlib import Path

source, copy, target = sys.argv[1:]
design = json.loads(Path(source).read_text())
design["files"] = [f"{copy}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{copy}/{path}" for path in design["bench"]["files"]]
design["model"] = f"{copy}/{design['model']}"
Path(target).write_text(json.dumps(design, indent=2) + "\n")
