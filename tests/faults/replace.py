"""Replace a build file with a faulty text for a fault copy."""
import os
from pathlib import Path


def replace_file(path: Path, text: str, suffix: str) -> None:
    """Write TEXT to a new file beside PATH and rename it over PATH, so that a copy sharing its data with the build
    (a hard link) leaves the build's own file alone."""
    fresh = path.with_name(path.name + suffix)
    fresh.write_text(text)
    os.replace(fresh, path)
