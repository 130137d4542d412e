#!/usr/bin/env python3
# ============================================================================
# check_docs.py   Build each reStructuredText document, warnings fail
# ============================================================================

import sys

import docutils.core
import docutils.utils

failed = 0
for path in sys.argv[1:]:
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    try:
        docutils.core.publish_string(text, source_path=path, writer_name="html",
                                     settings_overrides={"halt_level": 2, "report_level": 2})
        print(f"ok: {path}")
    except docutils.utils.SystemMessage as message:
        print(f"fail: {path}: {message}")
        failed += 1
sys.exit(1 if failed or not sys.argv[1:] else 0)
