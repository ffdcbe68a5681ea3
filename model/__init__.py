"""Reference model of the Chamoli-DPI engine."""
