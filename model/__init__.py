from .block import (ACCEPTED, ENCODE, NO_CONTEXT, RECONSTRUCTION, SEQUENCE_ERROR, Completion,
                    Credit, Descriptor, EgressBeat, IngressBeat, OpenStripe, PequinModel, Result,
                    Stimulus, StimulusError, run)
