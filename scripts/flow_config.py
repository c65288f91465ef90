"""Settings of a flow configuration."""

import os
import re

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def read_config(path):
    """Exported variables of a flow configuration, continuation lines joined.

    An include of another configuration under $(PROJECT_DIR) is read in its
    place, so later lines override what it sets.
    """
    text = open(path).read().replace("\\\n", " ")
    settings = {}
    for line in text.splitlines():
        included = re.match(r"\s*include\s+\$\(PROJECT_DIR\)/(\S+)\s*$", line)
        if included:
            settings.update(read_config(os.path.join(PROJECT_DIR, included.group(1))))
            continue
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def config_text(path, overrides=None):
    """The settings of a configuration, includes read, as one flat text."""
    settings = read_config(path)
    settings.update(overrides or {})
    return "".join(f"export {name} = {value}\n" for name, value in settings.items())
