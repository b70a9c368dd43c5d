#!/usr/bin/env python3
"""Reads each reStructuredText file with plain docutils and fails on any warning, such as a Sphinx-only role."""
import sys

import docutils.core
import docutils.utils


def main():
    failed = 0
    for path in sys.argv[1:]:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
        try:
            docutils.core.publish_doctree(text, source_path=path,
                                          settings_overrides={"report_level": 2, "halt_level": 2,
                                                              "warning_stream": sys.stdout})
        except docutils.utils.SystemMessage as message:
            print(f"FAIL {path}: {message}")
            failed += 1
    print(f"check_docs: {len(sys.argv) - 1} files, {failed} failed")
    sys.exit(1 if failed or len(sys.argv) < 2 else 0)


if __name__ == "__main__":
    main()
