# ============================================================================
# manifest.py
# ECO top hand-off files and their manifest
# ============================================================================
"""Runs the release 1.1 hand-off gathering on a build folder of links.

Sign-off records each file that it judged under the path it read, such as
build/sf_top_eco/8_eco.gds, while the gathering looks a file up under its
release 1.1 name in the build folder. Every link of that folder that
resolves to a judged file is therefore looked up as that file.

    python3 eco/manifest.py --build LINKS --signoff LINKS/signoff --out DIR
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "handoff"))
import manifest  # noqa: E402

release_signed_inputs = manifest.signed_inputs


def linked_files(build):
    """{real path: [paths under the levels' folders of build]}"""
    found = {}
    for level in manifest.LEVELS:
        for root, _, files in os.walk(os.path.join(build, level), followlinks=True):
            for name in files:
                path = os.path.normpath(os.path.join(root, name))
                found.setdefault(os.path.realpath(path), []).append(path)
    return found


def signed_inputs(args, level):
    verdict, inputs = release_signed_inputs(args, level)
    links = linked_files(args.build)
    for path, digest in list(inputs.items()):
        for link in links.get(os.path.realpath(path), []):
            inputs.setdefault(link, digest)
    return verdict, inputs


if __name__ == "__main__":
    manifest.signed_inputs = signed_inputs
    manifest.main()
