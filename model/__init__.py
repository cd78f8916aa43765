"""Reference model of the ray traversal unit."""
