"""Reference models of tumaco-lin."""
