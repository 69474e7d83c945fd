"""Build the documents with docutils and fail on any warning or missing include."""
import sys
from pathlib import Path

from docutils.core import publish_string

DOCUMENTS = ["specification.rst", "interface.rst", "design_review.rst"]


def main():
    folder = Path(__file__).resolve().parent
    failed = 0
    for name in DOCUMENTS:
        source = folder / name
        try:
            publish_string(source.read_text(), source_path=str(source), writer_name="null",
                           settings_overrides={"halt_level": 2, "report_level": 2})
            print(f"docs: {name} builds cleanly")
        except Exception as error:
            failed += 1
            print(f"docs: {name} failed: {error}")
    print(f"{len(DOCUMENTS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
